diff -ru a/tb/fdeq_tb.sv b/tb/fdeq_tb.sv
--- a/tb/fdeq_tb.sv
+++ b/tb/fdeq_tb.sv
@@ -11,7 +11,11 @@
   localparam int CASE_BLOCKS = 1024;
   localparam int STATUS_LAG = 120;      // clk edges a status snapshot may trail the DSP side
   localparam int CHANNEL_CYCLES = 12;   // hclk cycles from sending a write to its acknowledgement, at most
+  localparam int STATUS_READY_EDGE = 8; // hclk edge after hresetn rises from which STATUS is served
   localparam int STALL_CYCLES = 400;
+  localparam int HCLK_PERIOD_PS = 2000;
+  localparam int HCLK_FIRST_RISE_PS = 1370;   // as the clock process starts hclk
+  localparam int EDGE_MARGIN_PS = 50;         // closest an hresetn transition comes to a clock edge
 
   // REGISTER MAP
   localparam logic [11:0] ADDR_ID         = 12'h000;
@@ -40,6 +44,7 @@
   typedef enum int {DSP_RESET, DSP_UNKNOWN, DSP_READY} dsp_view_t;
   typedef enum int {TRAFFIC_OFF, TRAFFIC_STREAM, TRAFFIC_SINGLE_GAPS, TRAFFIC_RANDOM_GAPS, TRAFFIC_CONSTANT, TRAFFIC_CASE} traffic_t;
   typedef enum int {TONE_OFF, TONE_HOLD, TONE_LIVE} tone_t;
+  typedef enum int {PULSE_IDLE, PULSE_CHANNEL, PULSE_ACCEPTED, PULSE_ARMED, PULSE_READ} pulse_t;
 
   typedef struct {
     bit           valid;
@@ -68,16 +73,23 @@
     int           max_waits;
     int           other_waits;
     bit           late_view;     // prediction redone when the data phase starts
+    bit           early_check;   // tap read judged against the hclk edge that samples it
     int           id;
     longint       address_cycle; // hclk cycle that carries the address phase
+    bit           port_reset;    // address phase ended at an edge where the port was in reset
+    int           release_edges; // hclk edges since hresetn rose, at that edge
+    realtime      address_end;
   } transfer_t;
 
   typedef struct {
     bit           done;
+    bit           cut;           // data phase cut by a fabric reset, not judged
     bit           error;
     bit  [31:0]   rdata;
     int           waits;
     longint       address_cycle;
+    int           release_edges;
+    realtime      address_end;
   } outcome_t;
 
   // RUN OPTIONS
@@ -231,6 +243,7 @@
   int          stream_index;
   stage_t      pipe [1:STAGES];
   longint      swap_edge;
+  realtime     swap_moment;
   longint      release_edge;        // first edge that samples rst_n high
   longint      first_accept_edge;   // first edge that may accept a block after it
   bit          was_running;
@@ -245,7 +258,10 @@
   longint      armed_changed;
   bit          parity_quiet;
   logic [63:0] tap_history [256];
+  realtime     edge_time [256];
   longint      taps_changed;
+  int          early_reads;
+  int          early_samples;
 
   estimate_t   estimator_pipe [0:8];
   bit          estimator_valid [0:8];
@@ -298,6 +314,20 @@
   bit [575:0]  last_output;
   bit          last_output_known;
   int          latency_offsets [8][5];
+  realtime     hresetn_fall_time;
+  realtime     hresetn_rise_time;
+  real         status_ready_most;    // ns from the rise of hresetn to the first STATUS read served
+  real         status_refused_most;  // ns from the rise of hresetn to the last STATUS read refused
+  int          status_cases;
+  int          status_ready_edge;
+  int          status_refused_edge;
+  int          status_refused_at [16];   // STATUS polls by the edge after the rise of hresetn
+  int          status_served_at [16];
+  real         pending_clear_most;
+  int          first_at_edge [3];    // pulses by the edge after the rise that ends the first address phase
+  int          third_taken;          // transfers at the third edge after the rise, taken as usual
+  int          pending_stuck;
+  int          pulses_of_length [4];
 
   // MODEL CASE FILES
   bit [624:0]  case_in [CASE_BLOCKS];
@@ -430,6 +460,7 @@
         model_active = !model_active;
         model_armed = 1'b0;
         swap_edge = edge_count;
+        swap_moment = $realtime;
       end
       if (fabric_hold) begin
         fill = 0;
@@ -485,6 +516,7 @@
 
   always @(posedge clk) begin
     edge_count++;
+    edge_time[edge_count % 256] = $realtime;
     reference_step();
   end
 
@@ -776,12 +808,42 @@
   longint      channel_sent;        // cycle at whose end the last write entered the channel
   longint      hresetn_release;     // cycle in which hresetn rose
   longint      rst_n_release;       // hclk cycle in which rst_n rose
+  int          dsp_resets;
   int          channel_writes;
   int          busy_writes;
   int          most_waits;
   int          reset_cycles;
   bit          hresetn_request;
   bit          bus_checking;
+  int          writes_since_reset;  // channel writes since the port last entered reset
+  int          cut_transfers;
+  longint      master_resets;
+
+  // FABRIC RESET AT THE PORT
+  // The port is in reset at every hclk edge from the fall of hresetn up to and including the
+  // second edge after its rise, however short the pulse.
+  bit          rise_since_edge;
+  int          edges_after_rise;    // 0 while hresetn is low at the edge
+  bit          port_in_reset;       // at the last rising hclk edge
+  int          fall_edges;          // rising hclk edges since hresetn last fell
+  realtime     last_hclk_rise;
+
+  always @(posedge hresetn)
+    rise_since_edge = 1'b1;
+
+  always @(posedge hclk) begin
+    if (hresetn !== 1'b1)
+      edges_after_rise = 0;
+    else if (rise_since_edge)
+      edges_after_rise = 1;
+    else if (edges_after_rise < 1000000)
+      edges_after_rise++;
+    rise_since_edge = 1'b0;
+    port_in_reset = edges_after_rise <= 2;
+    if (fall_edges < 1000000)
+      fall_edges++;
+    last_hclk_rise = $realtime;
+  end
 
   function automatic bit is_coef(logic [11:0] addr, output int set, output int index);
     int offset;
@@ -827,6 +889,43 @@
     return 1'b0;
   endfunction
 
+  // True if the broadcast held value after some clk edge of the last 256 that lies before the moment.
+  function automatic bit tap_held_before(logic [31:0] value, bit lower, realtime moment);
+    for (longint edge_index = edge_count; edge_index > edge_count - 256 && edge_index > 0; edge_index--) begin
+      if (edge_time[edge_index % 256] < moment
+          && (lower ? tap_history[edge_index % 256][31:0] : tap_history[edge_index % 256][63:32]) == value)
+        return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // A DSP-side change at clk edge t must not reach a read that samples at one of the first three
+  // hclk edges after t. A read samples one hclk cycle after its address phase ends.
+  function automatic void check_early_tap(logic [11:0] addr, logic [31:0] value, realtime address_end);
+    realtime sample;
+    realtime window_start;
+    logic [31:0] latest;
+    bit lower;
+
+    lower = addr == ADDR_TAP_LO;
+    sample = address_end + HCLK_PERIOD_PS * 1ps;
+    window_start = sample - 3 * HCLK_PERIOD_PS * 1ps;
+    latest = value;
+    for (longint edge_index = edge_count; edge_index > edge_count - 256 && edge_index > 0; edge_index--) begin
+      if (edge_time[edge_index % 256] < sample) begin
+        latest = lower ? tap_history[edge_index % 256][31:0] : tap_history[edge_index % 256][63:32];
+        break;
+      end
+    end
+
+    early_reads++;
+    if (!tap_held_before(latest, lower, window_start))
+      early_samples++;
+    if (!tap_held_before(value, lower, window_start))
+      fail($sformatf("read of %03h sampled at %0.2f ns returned %08h, a tap that the DSP side set less than three hclk edges before",
+                     addr, sample / 1ns, value));
+  endfunction
+
   function automatic void predict(ref transfer_t transfer);
     int set;
     int index;
@@ -976,6 +1075,7 @@
     int waits;
     int least;
     longint most;
+    int error_waits;
     bit okay_shape;
     bit error_shape;
 
@@ -986,10 +1086,13 @@
     error_shape = data_trace.size() == waits + 2 && data_trace[waits] == 2'b01 && data_trace[waits + 1] == 2'b11;
 
     outcome.done = 1'b1;
+    outcome.cut = 1'b0;
     outcome.error = data_error;
     outcome.rdata = data_seen;
     outcome.waits = waits;
     outcome.address_cycle = data_phase.address_cycle;
+    outcome.release_edges = data_phase.release_edges;
+    outcome.address_end = data_phase.address_end;
     bus_outcome[data_phase.id % 4096] = outcome;
 
     if (!data_phase.ours || data_phase.trans == HTRANS_IDLE || data_phase.trans == HTRANS_BUSY)
@@ -1002,11 +1105,12 @@
     most = (most > 0) ? most + 1 : 1;
     if (most > data_phase.max_waits)
       most = data_phase.max_waits;
+    error_waits = data_phase.port_reset ? 0 : 1;
 
     if (!okay_shape && !error_shape)
       fail($sformatf("%s of %03h shows %s, which is not a legal response sequence", kind, data_phase.addr, trace_text()));
-    else if (error_shape && waits != 1)
-      fail($sformatf("refused %s of %03h waited %0d cycles before ERROR, expected 1", kind, data_phase.addr, waits));
+    else if (error_shape && waits != error_waits)
+      fail($sformatf("refused %s of %03h waited %0d cycles before ERROR, expected %0d", kind, data_phase.addr, waits, error_waits));
     else if (okay_shape && !needs_channel(data_phase) && waits != 1)
       fail($sformatf("%s of %03h took %0d wait states, expected 1", kind, data_phase.addr, waits));
     else if (okay_shape && needs_channel(data_phase) && waits < least)
@@ -1022,6 +1126,7 @@
     if (needs_channel(data_phase) && !data_error) begin
       channel_sent = data_start + waits - 1;
       channel_writes++;
+      writes_since_reset++;
       busy_writes += (waits > 1);
       if (waits > most_waits)
         most_waits = waits;
@@ -1037,7 +1142,10 @@
                          data_phase.addr, data_seen, data_phase.rdata, data_phase.rmask, early_hint()));
       end
       RESPONSE_ERROR: begin
-        if (!data_error)
+        if (!data_error && data_phase.port_reset)
+          fail($sformatf("%s of %03h gave OKAY, expected ERROR: its address phase ended at hclk edge %0d after hresetn rose",
+                         kind, data_phase.addr, data_phase.release_edges));
+        else if (!data_error)
           fail($sformatf("%s of %03h (size %0d, data %08h) gave OKAY, expected ERROR",
                          kind, data_phase.addr, data_phase.size, data_phase.wdata));
       end
@@ -1056,6 +1164,8 @@
     if (!data_phase.write && !data_error && (data_phase.addr == ADDR_TAP_UP || data_phase.addr == ADDR_TAP_LO)) begin
       if (!tap_seen(data_seen, data_phase.addr == ADDR_TAP_LO))
         fail($sformatf("read of %03h returned %08h, not a broadcast value of the last 256 clk edges", data_phase.addr, data_seen));
+      else if (data_phase.early_check)
+        check_early_tap(data_phase.addr, data_seen, data_phase.address_end);
     end
 
     if (data_phase.write && !data_error)
@@ -1068,9 +1178,13 @@
     bit ours_active;
     ours_active = data_live && data_phase.ours && (data_phase.trans == HTRANS_NONSEQ || data_phase.trans == HTRANS_SEQ);
 
+    // A transfer cut by a fabric reset shows hreadyout high from the first edge after the fall,
+    // and its second ERROR cycle may still show then.
     if (!ours_active) begin
-      if (bus_checking && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
+      if (bus_checking && fall_edges >= 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
         fail($sformatf("register port not addressed but hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
+      else if (bus_checking && fall_edges == 1 && ahb_hreadyout !== 1'b1)
+        fail($sformatf("transfer cut by the fabric reset still shows hreadyout %b after the next hclk edge", ahb_hreadyout));
       bus_ready = (data_live && !data_phase.ours) ? (data_cycles >= data_phase.other_waits) : 1'b1;
     end else if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
       fail($sformatf("transfer to %03h sees hreadyout %b hresp %b", data_phase.addr, ahb_hreadyout, ahb_hresp));
@@ -1097,35 +1211,80 @@
     data_cycles++;
   endfunction
 
+  function automatic void cut_transfer(transfer_t transfer);
+    outcome_t outcome;
+    outcome.done = 1'b1;
+    outcome.cut = 1'b1;
+    outcome.error = 1'b0;
+    outcome.rdata = '0;
+    outcome.waits = 0;
+    outcome.address_cycle = transfer.address_cycle;
+    outcome.release_edges = transfer.release_edges;
+    outcome.address_end = transfer.address_end;
+    bus_outcome[transfer.id % 4096] = outcome;
+    if (transfer.ours && (transfer.trans == HTRANS_NONSEQ || transfer.trans == HTRANS_SEQ))
+      cut_transfers++;
+  endfunction
+
+  // The master is reset with the port and issues IDLE from the fall of hresetn. A data phase that
+  // ended at the last rising edge, before the master has moved on at the falling one, is judged
+  // as usual. Every other transfer in flight is cut, and the reset then clears whatever it wrote.
+  function automatic void master_reset(bit edge_pending);
+    if (edge_pending && data_live && bus_ready) begin
+      complete_transfer();
+      data_live = 1'b0;
+    end
+    if (data_live)
+      cut_transfer(data_phase);
+    if (address_live)
+      cut_transfer(address_phase);
+    address_live = 1'b0;
+    data_live = 1'b0;
+    bus_ready = 1'b1;
+    data_trace.delete();
+    channel_sent = -CHANNEL_CYCLES;
+    writes_since_reset = 0;
+    fall_edges = 0;
+    master_resets++;
+    ahb_hready = 1'b1;
+    ahb_hsel = 1'b0;
+    ahb_htrans = HTRANS_IDLE;
+    reset_fabric_copies();
+  endfunction
+
   always @(negedge hclk) begin
+    bit released;
+    longint resets_before;
+
+    // Older tests move hresetn on this edge through hresetn_request.
     bus_cycle++;
+    released = 1'b0;
     if (!hresetn_request) begin
-      // A transfer that ended at the edge before the reset is still judged, and the reset then
-      // clears whatever it wrote.
-      if (data_live && bus_ready) begin
-        complete_transfer();
-        reset_fabric_copies();
+      if (hresetn === 1'b1) begin
+        hresetn = 1'b0;
+        master_reset(1'b1);
       end
-      hresetn = 1'b0;
       reset_cycles++;
-      address_live = 1'b0;
-      data_live = 1'b0;
-      bus_ready = 1'b1;
-      channel_sent = -CHANNEL_CYCLES;
-      ahb_hready = 1'b1;
-      ahb_hsel = 1'b0;
-      ahb_htrans = HTRANS_IDLE;
-      ahb_hwdata = random_word();
-      if (bus_checking && reset_cycles > 1 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
-        fail($sformatf("register port in reset shows hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
     end else if (reset_cycles > 0) begin
       hresetn = 1'b1;
       hresetn_release = bus_cycle;
       reset_cycles = 0;
+      released = 1'b1;
+    end
+
+    if (released) begin
       drive_address(address_phase, 1'b0);
       #0.2ns;
       evaluate_response();
+    end else if (hresetn !== 1'b1) begin
+      ahb_hready = 1'b1;
+      ahb_hsel = 1'b0;
+      ahb_htrans = HTRANS_IDLE;
+      ahb_hwdata = random_word();
+      if (bus_checking && ((fall_edges >= 1 && ahb_hreadyout !== 1'b1) || (fall_edges >= 2 && ahb_hresp !== 1'b0)))
+        fail($sformatf("register port in reset shows hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
     end else begin
+      resets_before = master_resets;
       if (bus_ready) begin
         if (data_live)
           complete_transfer();
@@ -1140,6 +1299,13 @@
         data_start = bus_cycle;
         if (data_live && data_phase.late_view)
           predict(data_phase);
+        if (data_live) begin
+          data_phase.port_reset = port_in_reset;
+          data_phase.release_edges = edges_after_rise;
+          data_phase.address_end = last_hclk_rise;
+          if (port_in_reset)
+            data_phase.response = RESPONSE_ERROR;
+        end
         if (bus_queue.size() > 0) begin
           address_phase = bus_queue.pop_front();
           address_phase.address_cycle = bus_cycle;
@@ -1150,9 +1316,13 @@
         drive_address(address_phase, address_live);
         ahb_hwdata = (data_live && data_phase.write) ? data_phase.wdata : random_word();
       end
+
+      // A fabric reset in the next 0.2 ns has already cut the transfers and set the bus idle
       #0.2ns;
-      evaluate_response();
-      ahb_hready = bus_ready;
+      if (master_resets == resets_before) begin
+        evaluate_response();
+        ahb_hready = bus_ready;
+      end
     end
   end
 
@@ -1172,8 +1342,12 @@
     transfer.other_waits = 0;
     transfer.id = 0;
     transfer.address_cycle = -1;
+    transfer.port_reset = 1'b0;
+    transfer.release_edges = -1;
+    transfer.address_end = 0;
     predict(transfer);
     transfer.late_view = !write;
+    transfer.early_check = 1'b0;
     return transfer;
   endfunction
 
@@ -1305,6 +1479,24 @@
       fail($sformatf("STATUS read for %s gave ERROR", what));
   endtask
 
+  // Bursts of back-to-back tap reads while a live tone moves the taps, with random gaps so that the
+  // reads sample at every phase of the snapshot handshake.
+  task automatic poll_taps(int bursts);
+    transfer_t transfer;
+    outcome_t outcome;
+    int last_id;
+
+    for (int burst = 0; burst < bursts; burst++) begin
+      for (int index = 0; index < 4; index++) begin
+        transfer = make_transfer(1'b0, (index % 2 == 1) ? ADDR_TAP_LO : ADDR_TAP_UP, 32'(random_word()));
+        transfer.early_check = 1'b1;
+        last_id = bus_push(transfer);
+      end
+      bus_wait(last_id, outcome);
+      hclk_wait(random_below(4));
+    end
+  endtask
+
   // A tone applied just before reaches the broadcast register 10 edges later, so that wait comes first.
   task automatic check_taps();
     clk_wait(16);
@@ -1471,11 +1663,29 @@
   endtask
 
   // RESETS
+  // A read that needs the DSP domain and whose address phase ends within three hclk cycles of
+  // the fall of rst_n may end either way. From the next edge on it must end in ERROR.
+  task automatic dsp_reset_window(int count, realtime fall);
+    do
+      @(posedge hclk);
+    while ($realtime - fall <= 6ns);
+    if (dsp_resets == count && rst_n === 1'b0)
+      dsp_view = DSP_RESET;
+  endtask
+
   task automatic dsp_reset_start();
+    int count;
+    realtime fall;
     @(negedge clk);
     rst_n = 1'b0;
+    dsp_resets++;
     parity_quiet = 1'b0;
     dsp_view = DSP_UNKNOWN;
+    count = dsp_resets;
+    fall = $realtime;
+    fork
+      dsp_reset_window(count, fall);
+    join_none
   endtask
 
   task automatic dsp_reset_end();
@@ -1896,6 +2106,25 @@
     $display("swap: first executed on the block accepted at edge %0d, second at edge %0d", first_swap, swap_edge);
   endtask
 
+  // STATUS reads back to back across the fall of rst_n
+  task automatic dsp_reset_in_reads();
+    int ids [8];
+    outcome_t outcome;
+    realtime fall;
+    string text;
+    for (int index = 0; index < 8; index++)
+      ids[index] = bus_push(make_transfer(1'b0, ADDR_STATUS, 32'(random_word())));
+    clk_wait(2 + random_below(6));
+    dsp_reset_start();
+    fall = $realtime;
+    text = "";
+    for (int index = 0; index < 8; index++) begin
+      bus_wait(ids[index], outcome);
+      text = {text, $sformatf(" %0.1f%s", (outcome.address_end - fall) / 1ns, outcome.error ? "E" : "")};
+    end
+    $display("dsp reset: STATUS address phases at%s ns from the fall of rst_n (E for ERROR)", text);
+  endtask
+
   task automatic test_dsp_reset();
     transfer_t transfer;
     int status_id;
@@ -1915,7 +2144,7 @@
 
     tone_mode = TONE_OFF;
     clk_wait(30);
-    dsp_reset_start();
+    dsp_reset_in_reads();
     clk_wait(6);
     hclk_wait(6);
     dsp_view = DSP_RESET;
@@ -2043,6 +2272,10 @@
 
   task automatic fabric_reset_begin();
     hresetn_request = 1'b0;
+    fabric_reset_model();
+  endtask
+
+  function automatic void fabric_reset_model();
     fabric_hold = 1'b1;
     unknown_until = edge_count + 40;
     dsp_view = DSP_UNKNOWN;
@@ -2053,7 +2286,7 @@
     parity_quiet = 1'b0;
     for (int part = 0; part < PARTS; part++)
       parity_expected[part] = 0;
-  endtask
+  endfunction
 
   task automatic read_defaults();
     bus_read_check(ADDR_CTRL, 32'h3, '1);
@@ -2105,14 +2338,18 @@
     swap_sets();
     clk_wait(60);
 
-    // The reset leaves the channel empty, so this write has exactly one wait state.
+    // The write in the first cycle after the release is refused. The reset leaves the channel
+    // empty, so the same write right behind it has exactly one wait state.
     fabric_reset_pulse(12);
     transfer = make_transfer(1'b1, ADDR_DEPTH, 32'd40);
     transfer.max_waits = 1;
     write_id = bus_push(transfer);
+    void'(bus_push(transfer));
     fabric_reset_end();
     bus_wait(write_id, outcome);
     check_first_cycle(outcome, hresetn_release, "DEPTH write after hresetn rose");
+    if (!outcome.error)
+      fail("DEPTH write in the first cycle after hresetn rose was served");
     bus_read_check(ADDR_DEPTH, 32'd40, '1);
     bus_write(ADDR_INV_FT, 32'h0000_0C00);
     bus_write(ADDR_BIN_BASE, 32'd140);
@@ -2153,7 +2390,416 @@
     clk_wait(60);
     traffic_mode = TRAFFIC_OFF;
     clk_wait(30);
-    $display("fabric reset: two pulses in traffic, first transfers after release served, two writes cut by the reset left no trace");
+    $display("fabric reset: two pulses in traffic, first transfers after release refused, two writes cut by the reset left no trace");
+  endtask
+
+  // FABRIC RESET PULSES AT ANY PHASE
+  function automatic bit clear_of_edges(longint moment_ps);
+    longint half_clk;
+    longint phase;
+    half_clk = longint'(period_ns * 500.0);
+    phase = moment_ps % half_clk;
+    if (phase < EDGE_MARGIN_PS || half_clk - phase < EDGE_MARGIN_PS)
+      return 1'b0;
+    phase = (moment_ps - HCLK_FIRST_RISE_PS) % (HCLK_PERIOD_PS / 2);
+    return phase >= EDGE_MARGIN_PS && HCLK_PERIOD_PS / 2 - phase >= EDGE_MARGIN_PS;
+  endfunction
+
+  // The fall comes within window_ps from now. A pulse of 0 cycles ends before the next rising
+  // hclk edge, so that no edge samples it. The five pulses of each length put their fall, or for
+  // 0 cycles their rise, into five different fifths of the hclk cycle. A short pulse that rises
+  // early in the cycle lets the clk side leave reset before the port has cleared its request.
+  function automatic void choose_pulse(int cycles, int window_ps, output longint delay_ps, output longint width_ps);
+    longint now_ps;
+    longint fall_ps;
+    longint room;
+    longint phase;
+    int fifth;
+    now_ps = longint'($realtime / 1ps);
+    fifth = pulses_of_length[cycles] % 5;
+    pulses_of_length[cycles]++;
+    for (int attempt = 0; attempt < 2000; attempt++) begin
+      delay_ps = EDGE_MARGIN_PS + random_below(window_ps - EDGE_MARGIN_PS);
+      fall_ps = now_ps + delay_ps;
+      if (cycles > 0) begin
+        width_ps = HCLK_PERIOD_PS * cycles;
+        phase = (fall_ps - HCLK_FIRST_RISE_PS) % HCLK_PERIOD_PS;
+      end else begin
+        room = HCLK_PERIOD_PS - (fall_ps - HCLK_FIRST_RISE_PS) % HCLK_PERIOD_PS - EDGE_MARGIN_PS;
+        if (room < 100)
+          continue;
+        width_ps = 100 + random_below(int'(room) - 99);
+        phase = (fall_ps + width_ps - HCLK_FIRST_RISE_PS) % HCLK_PERIOD_PS;
+      end
+      if (attempt < 1500 && phase * 5 / HCLK_PERIOD_PS != fifth)
+        continue;
+      if (clear_of_edges(fall_ps) && clear_of_edges(fall_ps + width_ps))
+        return;
+    end
+    fail("bench: no hresetn pulse found clear of the clock edges");
+  endfunction
+
+  function automatic transfer_t held_write(output int held_bin);
+    int index;
+    held_bin = -1;
+    case (random_below(5))
+      0: return make_transfer(1'b1, ADDR_DEPTH, 32'(17 + random_below(112)));
+      1: return make_transfer(1'b1, ADDR_BIN_BASE, 32'(1 + random_below(143)));
+      2: return make_transfer(1'b1, ADDR_INV_FT, {16'd0, 16'(random_word()) | 16'h0100});
+      3: return make_transfer(1'b1, ADDR_CTRL, 32'(random_below(3)));
+      default: begin
+        index = random_below(24);
+        if (!reg_active)
+          held_bin = index;
+        return make_transfer(1'b1, coef_addr(int'(!reg_active), index), {16'd0, random_coef(48)});
+      end
+    endcase
+  endfunction
+
+  function automatic transfer_t first_transfer();
+    case (random_below(8))
+      0: return make_transfer(1'b1, ADDR_DEPTH, 32'(17 + random_below(112)));
+      1: return make_transfer(1'b1, ADDR_INV_FT, {16'd0, 16'(random_word()) | 16'h0100});
+      2: return make_transfer(1'b1, ADDR_SWAP, 32'd1);
+      3: return make_transfer(1'b1, coef_addr(1, random_below(24)), {16'd0, random_coef(48)});
+      4: return make_transfer(1'b1, ADDR_CTRL, 32'(random_below(3)));
+      5: return make_transfer(1'b0, ADDR_DEPTH, 32'(random_word()));
+      6: return make_transfer(1'b0, ADDR_STATUS, 32'(random_word()));
+      default: return make_transfer(1'b0, ADDR_ID, 32'(random_word()));
+    endcase
+  endfunction
+
+  // The channel is idle after the reset, so a write needs exactly one wait state.
+  function automatic transfer_t served_transfer();
+    transfer_t transfer;
+    case (random_below(7))
+      0: transfer = make_transfer(1'b1, ADDR_DEPTH, 32'(17 + random_below(112)));
+      1: transfer = make_transfer(1'b1, ADDR_BIN_BASE, 32'(1 + random_below(143)));
+      2: transfer = make_transfer(1'b1, ADDR_INV_FT, {16'd0, 16'(random_word()) | 16'h0100});
+      3: transfer = make_transfer(1'b1, coef_addr(1, random_below(24)), {16'd0, random_coef(48)});
+      4: transfer = make_transfer(1'b0, ADDR_DEPTH, 32'(random_word()));
+      5: transfer = make_transfer(1'b0, coef_addr(random_below(2), random_below(24)), 32'(random_word()));
+      default: transfer = make_transfer(1'b0, ADDR_SWAP, 32'(random_word()));
+    endcase
+    transfer.max_waits = 1;
+    return transfer;
+  endfunction
+
+  function automatic logic [11:0] dsp_register();
+    case (random_below(4))
+      0: return ADDR_STATUS;
+      1: return ADDR_PAR_COUNT + 12'(4 * random_below(PARTS));
+      2: return ADDR_TAP_UP;
+      default: return ADDR_TAP_LO;
+    endcase
+  endfunction
+
+  // Three channel writes, counted modulo four, since the port entered reset leave the request
+  // toggle high at the fall, the state in which the DSP end could apply a held write again. With
+  // three, one replayed write cannot bring the DSP end's write count in line with a port that
+  // kept its own through the pulse.
+  task automatic channel_writes_to_three(int coming);
+    while ((writes_since_reset + coming) % 4 != 3)
+      bus_write(ADDR_THRESH, {8'd0, reg_thresh});
+    hclk_wait(CHANNEL_CYCLES);
+  endtask
+
+  task automatic read_fabric_copies();
+    logic [31:0] rdata;
+    bus_read(ADDR_CTRL, rdata);
+    bus_read(ADDR_DEPTH, rdata);
+    bus_read(ADDR_BIN_BASE, rdata);
+    bus_read(ADDR_INV_FT, rdata);
+    bus_read(ADDR_SMOOTH, rdata);
+    bus_read(ADDR_THRESH, rdata);
+    bus_read(ADDR_SWAP, rdata);
+    read_coefficients();
+  endtask
+
+  task automatic wait_pending_bounded(output real clear_ns);
+    transfer_t transfer;
+    outcome_t outcome;
+    real since;
+    clear_ns = -1.0;
+    for (int attempt = 0; attempt < 200; attempt++) begin
+      transfer = make_transfer(1'b0, ADDR_SWAP, 32'd0);
+      transfer.late_view = 1'b0;
+      transfer.rdata = 32'd0;
+      transfer.rmask = 32'hFFFF_FFFC;
+      bus_run(transfer, outcome);
+      since = (outcome.address_end - swap_moment) / 1ns;
+      if (!outcome.error && !outcome.rdata[1]) begin
+        if (outcome.rdata[0] != model_active)
+          fail($sformatf("SWAP.ACTIVE reads %0d after the swap, expected %0d", outcome.rdata[0], model_active));
+        reg_active = model_active;
+        reg_pending = 1'b0;
+        clear_ns = since;
+        return;
+      end
+      if (since > real'(STATUS_LAG) * period_ns) begin
+        fail($sformatf("SWAP.PENDING still set %0.1f ns after the swap executed, bound %0.1f ns", since, real'(STATUS_LAG) * period_ns));
+        return;
+      end
+    end
+  endtask
+
+  task automatic pulse_case(int step, pulse_t situation, int cycles);
+    transfer_t transfer;
+    outcome_t outcome;
+    int window_ps;
+    int early_id;
+    int first_id;
+    int second_id;
+    int shift;
+    int poll_ids [$];
+    int held_bin;
+    int first_edge;
+    longint delay_ps;
+    longint width_ps;
+    bit polls_first;
+    bit served_seen;
+    bit refused_seen;
+    real ready_ns;
+    real refused_ns;
+    int ready_edge;
+    int refused_edge;
+    real clear_ns;
+    int errors_before;
+    string name;
+    string ending;
+
+    // BEFORE THE PULSE
+    errors_before = errors;
+    held_bin = -1;
+    polls_first = step % 2 == 1;
+    tone_mode = TONE_OFF;
+    swap_noise = 1'b0;
+    traffic_mode = (situation == PULSE_CHANNEL || (situation != PULSE_IDLE && random_below(2) == 0)) ? TRAFFIC_STREAM : TRAFFIC_OFF;
+    clk_wait(20 + (traffic_mode == TRAFFIC_STREAM ? model_depth : 0));
+    window_ps = HCLK_PERIOD_PS;
+    case (situation)
+      PULSE_IDLE: begin
+        channel_writes_to_three(0);
+      end
+      PULSE_CHANNEL: begin
+        transfer = held_write(held_bin);
+        channel_writes_to_three(1);
+        unknown_until = edge_count + 100;
+        early_id = bus_push(transfer);
+        bus_wait_data_end(early_id);
+        hclk_wait(random_below(3));
+      end
+      PULSE_ACCEPTED: begin
+        transfer = held_write(held_bin);
+        channel_writes_to_three(1);
+        unknown_until = edge_count + 100;
+        early_id = bus_push(transfer);
+        bus_wait_first_cycle(early_id);
+        window_ps = HCLK_PERIOD_PS - EDGE_MARGIN_PS;
+      end
+      PULSE_ARMED: begin
+        channel_writes_to_three(1);
+        arm_swap();
+        clk_wait(random_below(20));
+        @(posedge hclk);
+      end
+      default: begin
+        channel_writes_to_three(0);
+        early_id = bus_push(make_transfer(1'b0, dsp_register(), 32'(random_word())));
+        do begin
+          @(negedge hclk);
+          #0.3ns;
+        end while (!(data_live && data_phase.id == early_id));
+        window_ps = 2600;   // up to the edge that ends its data phase
+      end
+    endcase
+
+    // PULSE
+    choose_pulse(cycles, window_ps, delay_ps, width_ps);
+    #(delay_ps * 1ps);
+    hresetn = 1'b0;
+    hresetn_fall_time = $realtime;
+    master_reset(hclk === 1'b1);
+    fabric_reset_model();
+    traffic_mode = TRAFFIC_OFF;
+    swap_request = 1'b0;
+
+    // Transfers for the first cycles after the release. Another slave's transfer of one to three
+    // cycles moves the STATUS polls against the edge at which the first snapshot arrives.
+    first_id = bus_push(first_transfer());
+    shift = polls_first ? random_below(4) : 0;
+    if (!polls_first) begin
+      second_id = bus_push(served_transfer());
+    end else if (shift > 0) begin
+      transfer = make_transfer(1'b0, ADDR_ID, 32'd0);
+      transfer.ours = 1'b0;
+      transfer.other_waits = shift - 1;
+      second_id = bus_push(transfer);
+    end
+    for (int index = 0; index < 6; index++)
+      poll_ids.push_back(bus_push(make_transfer(1'b0, ADDR_STATUS, 32'(random_word()))));
+
+    #(width_ps * 1ps);
+    hresetn = 1'b1;
+    hresetn_rise_time = $realtime;
+    hresetn_release = bus_cycle;
+
+    // FIRST TRANSFERS AFTER THE RELEASE
+    if (situation == PULSE_ACCEPTED || situation == PULSE_READ) begin
+      bus_wait(early_id, outcome);
+      if (!outcome.cut)
+        fail($sformatf("transfer in its data phase at the fall of hresetn was not cut (pulse %0d)", step));
+    end
+    bus_wait(first_id, outcome);
+    first_edge = outcome.release_edges;
+    if (first_edge < 1 || first_edge > 2)
+      fail($sformatf("bench: first transfer after the release ended its address phase at edge %0d", first_edge));
+    else
+      first_at_edge[first_edge]++;
+    bus_wait((polls_first && shift == 0) ? poll_ids[0] : second_id, outcome);
+    if (outcome.release_edges != first_edge + 2)
+      fail($sformatf("transfer behind the first one after the release took its address phase at edge %0d, not %0d",
+                     outcome.release_edges, first_edge + 2));
+    if (outcome.release_edges == 3 && shift == 0)
+      third_taken++;
+
+    // STATUS FROM THE FIRST SNAPSHOT ON
+    served_seen = 1'b0;
+    refused_seen = 1'b0;
+    ready_ns = -1.0;
+    refused_ns = -1.0;
+    for (int batch = 0; batch < 8 && !served_seen; batch++) begin
+      if (batch > 0) begin
+        for (int index = 0; index < 6; index++)
+          poll_ids.push_back(bus_push(make_transfer(1'b0, ADDR_STATUS, 32'(random_word()))));
+      end
+      while (poll_ids.size() > 0) begin
+        bus_wait(poll_ids.pop_front(), outcome);
+        if (outcome.release_edges < 16) begin
+          if (outcome.error)
+            status_refused_at[outcome.release_edges]++;
+          else
+            status_served_at[outcome.release_edges]++;
+        end
+        if (outcome.error && served_seen) begin
+          fail($sformatf("STATUS refused %0.1f ns after hresetn rose, after a read served at %0.1f ns",
+                         (outcome.address_end - hresetn_rise_time) / 1ns, ready_ns));
+        end else if (outcome.error && outcome.release_edges >= STATUS_READY_EDGE) begin
+          fail($sformatf("STATUS refused at hclk edge %0d after hresetn rose, served from edge %0d at the latest",
+                         outcome.release_edges, STATUS_READY_EDGE));
+        end else if (outcome.error) begin
+          refused_seen = 1'b1;
+          refused_ns = (outcome.address_end - hresetn_rise_time) / 1ns;
+          refused_edge = outcome.release_edges;
+        end else if (!served_seen) begin
+          served_seen = 1'b1;
+          ready_ns = (outcome.address_end - hresetn_rise_time) / 1ns;
+          ready_edge = outcome.release_edges;
+        end
+      end
+    end
+    if (!served_seen) begin
+      fail($sformatf("STATUS still refused %0.1f ns after hresetn rose", refused_ns));
+    end else if (refused_seen) begin
+      status_cases++;
+      if (ready_ns > status_ready_most)
+        status_ready_most = ready_ns;
+      if (refused_ns > status_refused_most)
+        status_refused_most = refused_ns;
+      if (ready_edge > status_ready_edge)
+        status_ready_edge = ready_edge;
+      if (refused_edge > status_refused_edge)
+        status_refused_edge = refused_edge;
+    end
+    dsp_view = DSP_READY;
+
+    // DEFAULTS PLUS WHAT WAS WRITTEN AFTER THE RESET
+    // With INV_FT at 0 no factor reaches the output, so every second pulse sets it and lets the
+    // DSP copy of BIN_BASE show. The others leave it at 0, where a late INV_FT write would show.
+    read_fabric_copies();
+    if (step % 2 == 0 && reg_inv_ft == 16'd0)
+      bus_write(ADDR_INV_FT, {16'd0, 16'(random_word()) | 16'h0100});
+    settle();
+    fabric_hold = 1'b0;
+
+    // No block may execute the cleared arm, so fft_swap is set at random.
+    traffic_mode = TRAFFIC_STREAM;
+    tone_mode = TONE_LIVE;
+    swap_noise = 1'b1;
+    clk_wait(model_depth + 40);
+    swap_noise = 1'b0;
+    tone_mode = TONE_OFF;
+    check_taps();
+    bus_read_check(ADDR_SWAP, {30'd0, reg_pending, reg_active}, '1);
+
+    // ARM AND SWAP
+    for (int index = 0; index < 24; index++) begin
+      if (index != held_bin)
+        bus_write(coef_addr(int'(!reg_active), index), {16'd0, random_coef(48)});
+    end
+    arm_swap();
+    execute_swap();
+    wait_pending_bounded(clear_ns);
+    if (clear_ns > pending_clear_most)
+      pending_clear_most = clear_ns;
+    read_fabric_copies();
+    clk_wait(40);
+    traffic_mode = TRAFFIC_OFF;
+
+    name = situation.name();
+    ending = (clear_ns < 0.0) ? "SWAP.PENDING never cleared" : $sformatf("PENDING clear %0.1f ns after the swap", clear_ns);
+    if (clear_ns < 0.0)
+      pending_stuck++;
+    if (errors > errors_before)
+      ending = {ending, $sformatf(", %0d errors", errors - errors_before)};
+    $display("fabric pulse %0d: %s, %0d cycles, fall %0d ps after hclk rose, width %0d ps, first transfer at edge %0d, STATUS served from %0.1f ns, %s",
+             step, name.substr(6, name.len() - 1).tolower(), cycles, (longint'(hresetn_fall_time / 1ps) - HCLK_FIRST_RISE_PS) % HCLK_PERIOD_PS,
+             width_ps, first_edge, ready_ns, ending);
+
+    // Next case from other values, and from set 0 after every second one
+    if (step % 2 == 1)
+      swap_sets();
+    configure(16 + random_below(33), random_below(144), 16'(random_word()), random_below(8), 24'(random_below(4096)), 2'b11);
+  endtask
+
+  task automatic test_fabric_pulse();
+    int order [20];
+    int pick;
+    int other;
+    string text;
+
+    configure(24, 77, 16'h0600, 3, 24'h000300, 2'b11);
+    random_coefficients(48);
+    traffic_mode = TRAFFIC_STREAM;
+    tone_mode = TONE_LIVE;
+    clk_wait(150);
+    tone_mode = TONE_OFF;
+    clk_wait(20);
+
+    // Every situation meets every pulse length once, in an order drawn from the seed
+    for (int index = 0; index < 20; index++)
+      order[index] = index;
+    for (int index = 19; index > 0; index--) begin
+      pick = random_below(index + 1);
+      other = order[index];
+      order[index] = order[pick];
+      order[pick] = other;
+    end
+    for (int step = 0; step < 20; step++)
+      pulse_case(step, pulse_t'(order[step] / 4), order[step] % 4);
+
+    traffic_mode = TRAFFIC_OFF;
+    clk_wait(30);
+    $display("fabric pulse: first transfer after the release at edge 1 in %0d pulses and at edge 2 in %0d, the next taken as usual at edge 3 in %0d, %0d transfers cut",
+             first_at_edge[1], first_at_edge[2], third_taken, cut_transfers);
+    $display("fabric pulse: STATUS served at most %0.1f ns (hclk edge %0d) after hresetn rose, refused up to %0.1f ns (edge %0d), over %0d pulses with a refused read first",
+             status_ready_most, status_ready_edge, status_refused_most, status_refused_edge, status_cases);
+    text = "";
+    for (int edge_index = 3; edge_index < 12; edge_index++)
+      text = {text, $sformatf(" %0d:%0d/%0d", edge_index, status_refused_at[edge_index], status_served_at[edge_index])};
+    $display("fabric pulse: STATUS polls refused/served by hclk edge after the rise:%s", text);
+    $display("FIGURE fabric_status_ready_ns %0.1f", status_ready_most);
+    $display("fabric pulse: SWAP.PENDING cleared at most %0.1f ns after the swap executed, and never in %0d pulses", pending_clear_most, pending_stuck);
   endtask
 
   task automatic parity_write(logic [11:0] addr, logic [7:0] mask);
@@ -2414,6 +3060,7 @@
     traffic_mode = TRAFFIC_STREAM;
     tone_mode = TONE_LIVE;
     clk_wait(80);
+    poll_taps(16);
     bus_write(ADDR_DEPTH, 32'd16);
     clk_wait(80);
 
@@ -2480,6 +3127,10 @@
       fail($sformatf("saturation not reached at both rails (%0d high, %0d low)", rail_high, rail_low));
     $display("depth: refill at D=100 and D=17 checked, taps held below THRESH, %0d bins at +2047 and %0d at -2048, %0d of 24 sums clipped in all four directions",
              rail_high, rail_low, clipped_bins);
+    $display("depth: %0d tap reads judged at their sampling edge, %0d of them within three hclk edges of a tap change",
+             early_reads, early_samples);
+    if (early_samples < 16)
+      fail($sformatf("only %0d tap reads sampled within three hclk edges of a tap change, at least 16 needed", early_samples));
 
     rail_sums("depth");
   endtask
@@ -2602,7 +3253,7 @@
 
     errors = 0;
     edge_count = 0;
-    limit_ns = 20000;
+    limit_ns = (test_name == "fabric_pulse") ? 100000 : 20000;
 
     clk = 1'b0;
     hclk = 1'b0;
@@ -2668,6 +3319,8 @@
     armed_changed = 0;
     parity_quiet = 1'b1;
     taps_changed = 0;
+    early_reads = 0;
+    early_samples = 0;
     for (int index = 0; index < 256; index++)
       tap_history[index] = '0;
     for (int stage = 1; stage <= STAGES; stage++) begin
@@ -2756,6 +3409,34 @@
     most_waits = 0;
     reset_cycles = 0;
     bus_checking = 1'b0;
+    writes_since_reset = 0;
+    cut_transfers = 0;
+    master_resets = 0;
+    rise_since_edge = 1'b0;
+    edges_after_rise = 0;
+    port_in_reset = 1'b1;
+    fall_edges = 1000000;
+    last_hclk_rise = 0;
+    dsp_resets = 0;
+    swap_moment = 0;
+    hresetn_fall_time = 0;
+    hresetn_rise_time = 0;
+    status_ready_most = 0.0;
+    status_refused_most = 0.0;
+    status_cases = 0;
+    status_ready_edge = 0;
+    status_refused_edge = 0;
+    for (int edge_index = 0; edge_index < 16; edge_index++) begin
+      status_refused_at[edge_index] = 0;
+      status_served_at[edge_index] = 0;
+    end
+    pending_clear_most = 0.0;
+    for (int edge_index = 0; edge_index < 3; edge_index++)
+      first_at_edge[edge_index] = 0;
+    third_taken = 0;
+    pending_stuck = 0;
+    for (int length = 0; length < 4; length++)
+      pulses_of_length[length] = 0;
     for (int index = 0; index < 4096; index++)
       bus_outcome[index].done = 1'b0;
 
@@ -2781,6 +3462,7 @@
       "swap": test_swap();
       "dsp_reset": test_dsp_reset();
       "fabric_reset": test_fabric_reset();
+      "fabric_pulse": test_fabric_pulse();
       "parity": test_parity();
       "register_port": test_register_port();
       "depth": test_depth();
