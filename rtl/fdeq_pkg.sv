// Shared sizes of the equalizer block.
package fdeq_pkg;

  localparam int SPAN = 1;          // neighbours on each side
  localparam int LINK_STAGES = 2;   // register stages on every edge link
  localparam int BINS = 3;          // bins per partition
  localparam int PARTS = 8;
  localparam int SCAN_PART = 2;     // scan chains per partition
  localparam int SCAN_TOP = PARTS * SCAN_PART + 3;

endpackage
