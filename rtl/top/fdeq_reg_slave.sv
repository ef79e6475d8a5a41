// AHB-Lite register slave on hclk, holding the fabric copy of every register.
module fdeq_reg_slave (
  input  logic         hclk,
  input  logic         rst_n,            // fabric reset after its synchronizer
  input  logic         scan_en,
  input  logic         dsp_ready,        // DSP domain out of reset with a snapshot since

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  output logic         write_req,
  input  logic         write_ack,        // clk domain
  output logic [9:0]   write_addr,
  output logic [23:0]  write_data,

  input  logic         snap_updated,
  input  logic [7:0]   snap_filled,
  input  logic [127:0] snap_count,
  input  logic [31:0]  snap_tap_up,
  input  logic [31:0]  snap_tap_lo,
  input  logic         snap_armed,
  input  logic         snap_active,
  input  logic [1:0]   snap_sequence
);

  localparam logic [31:0] ID_VALUE = 32'h4644_5131;

  // ADDRESS DECODE
  logic [9:0] word;
  logic       take;
  logic       hit_id;
  logic       hit_ctrl;
  logic       hit_depth;
  logic       hit_bin_base;
  logic       hit_inv_ft;
  logic       hit_smooth;
  logic       hit_thresh;
  logic       hit_swap;
  logic       hit_inject;
  logic       hit_clear;
  logic       hit_status;
  logic       hit_count;
  logic       hit_tap_up;
  logic       hit_tap_lo;
  logic       hit_coef;
  logic       mapped;
  logic       read_only;
  logic       needs_dsp;
  logic       bad_size;
  logic       address_error;

  assign word = ahb_haddr[11:2];
  assign take = ahb_hsel && ahb_hready && ahb_htrans[1];

  assign hit_id = word == 10'h000;
  assign hit_ctrl = word == 10'h001;
  assign hit_depth = word == 10'h002;
  assign hit_bin_base = word == 10'h003;
  assign hit_inv_ft = word == 10'h004;
  assign hit_smooth = word == 10'h005;
  assign hit_thresh = word == 10'h006;
  assign hit_swap = word == 10'h007;
  assign hit_inject = word == 10'h008;
  assign hit_clear = word == 10'h009;
  assign hit_status = word == 10'h00A;
  assign hit_count = word[9:3] == 7'h02;
  assign hit_tap_up = word == 10'h018;
  assign hit_tap_lo = word == 10'h019;
  assign hit_coef = word[9:6] == 4'h1 && word[4:0] < 5'd24;

  assign read_only = hit_id || hit_status || hit_count || hit_tap_up || hit_tap_lo;
  assign needs_dsp = hit_status || hit_count || hit_tap_up || hit_tap_lo;
  assign mapped = read_only || hit_ctrl || hit_depth || hit_bin_base || hit_inv_ft || hit_smooth
               || hit_thresh || hit_swap || hit_inject || hit_clear || hit_coef;
  assign bad_size = ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0;
  assign address_error = bad_size || !mapped || (ahb_hwrite ? read_only : needs_dsp && !dsp_ready);

  // DATA PHASE STATE
  logic       deciding;
  logic       error_first;
  logic       is_write;
  logic       early_error;
  logic [9:0] data_word;
  logic       sel_id;
  logic       sel_ctrl;
  logic       sel_depth;
  logic       sel_bin_base;
  logic       sel_inv_ft;
  logic       sel_smooth;
  logic       sel_thresh;
  logic       sel_swap;
  logic       sel_status;
  logic       sel_count;
  logic       sel_tap_up;
  logic       sel_tap_lo;
  logic       sel_coef;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      is_write <= 1'b0;
      data_word <= '0;
      sel_id <= 1'b0;
      sel_ctrl <= 1'b0;
      sel_depth <= 1'b0;
      sel_bin_base <= 1'b0;
      sel_inv_ft <= 1'b0;
      sel_smooth <= 1'b0;
      sel_thresh <= 1'b0;
      sel_swap <= 1'b0;
      sel_status <= 1'b0;
      sel_count <= 1'b0;
      sel_tap_up <= 1'b0;
      sel_tap_lo <= 1'b0;
      sel_coef <= 1'b0;
    end else if (ahb_hready) begin
      is_write <= ahb_hwrite;
      data_word <= word;
      sel_id <= hit_id;
      sel_ctrl <= hit_ctrl;
      sel_depth <= hit_depth;
      sel_bin_base <= hit_bin_base;
      sel_inv_ft <= hit_inv_ft;
      sel_smooth <= hit_smooth;
      sel_thresh <= hit_thresh;
      sel_swap <= hit_swap;
      sel_status <= hit_status;
      sel_count <= hit_count;
      sel_tap_up <= hit_tap_up;
      sel_tap_lo <= hit_tap_lo;
      sel_coef <= hit_coef;
    end
  end

  // VERDICT
  // The verdict of the address phase has no reset, so that no input of its
  // register changes between hclk edges. It is read only in a data phase.
  always_ff @(posedge hclk) begin
    if (ahb_hready)
      early_error <= address_error;
  end

  // DECISION
  logic       active;
  logic       pending;
  logic [1:0] sequence_count;
  logic       write_ack_sync;
  logic       depth_range_error;
  logic       bin_base_range_error;
  logic       data_error;
  logic       refuse;
  logic       use_channel;
  logic       channel_busy;
  logic       stall;
  logic       accept;
  logic       write_load;

  fdeq_sync2 u_ack_sync (
    .clk(hclk),
    .d(write_ack),
    .q(write_ack_sync)
  );

  assign depth_range_error = ahb_hwdata[7:0] < 8'd16 || ahb_hwdata[7:0] > 8'd128;
  assign bin_base_range_error = ahb_hwdata[7:0] > 8'd143;
  assign data_error = (sel_depth && depth_range_error)
                   || (sel_bin_base && bin_base_range_error)
                   || (sel_swap && pending)
                   || (sel_coef && (pending || data_word[5] == active));
  assign refuse = deciding && (early_error || (is_write && data_error));
  assign use_channel = !(sel_swap && !ahb_hwdata[0]);
  assign channel_busy = write_req != write_ack_sync;
  assign stall = deciding && is_write && !early_error && !data_error && use_channel && channel_busy;
  assign accept = deciding && is_write && !early_error && !channel_busy;
  assign write_load = accept && !data_error && use_channel;

  // RESPONSE
  // Every response output is a register. A transfer is decided in the first
  // cycle of its data phase and answered from the next, which costs one wait
  // state on each transfer but keeps the ahb inputs off the response outputs.
  // A transfer whose address phase ends while the port is in reset, as in
  // the two hclk cycles after hresetn rises, is refused with ERROR. Dropping
  // it with OKAY would lose a write without a trace.
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      deciding <= 1'b0;
      error_first <= take;
      ahb_hreadyout <= !take;
      ahb_hresp <= take || error_first;
    end else begin
      deciding <= take || stall;
      error_first <= refuse;
      ahb_hreadyout <= !take && !stall && !refuse;
      ahb_hresp <= refuse || error_first;
    end
  end

  // FABRIC COPIES
  logic [1:0]  ctrl;
  logic [7:0]  depth;
  logic [7:0]  bin_base;
  logic [15:0] inv_ft;
  logic [2:0]  smooth;
  logic [23:0] thresh;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      ctrl <= 2'b11;
      depth <= 8'd16;
      bin_base <= 8'd0;
      inv_ft <= 16'd0;
      smooth <= 3'd4;
      thresh <= 24'h000400;
    end else if (accept) begin
      if (sel_ctrl)
        ctrl <= ahb_hwdata[1:0];
      if (sel_depth && !depth_range_error)
        depth <= ahb_hwdata[7:0];
      if (sel_bin_base && !bin_base_range_error)
        bin_base <= ahb_hwdata[7:0];
      if (sel_inv_ft)
        inv_ft <= ahb_hwdata[15:0];
      if (sel_smooth)
        smooth <= ahb_hwdata[2:0];
      if (sel_thresh)
        thresh <= ahb_hwdata[23:0];
    end
  end

  // COEFFICIENT BANKS
  // Every word has its own clock gate, which is opened during reset so that
  // the synchronous reset reaches the gated flops.
  logic [15:0] coef [2][24];

  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar bin = 0; bin < 24; bin++) begin : g_bin
      logic        enable;
      logic        gclk;
      logic [15:0] value;

      assign enable = !rst_n || (accept && sel_coef && !pending && data_word[5] == set && set != active && data_word[4:0] == bin);

      fdeq_clock_gate u_gate (
        .clk(hclk),
        .enable(enable),
        .scan_en(scan_en),
        .gclk(gclk)
      );

      always_ff @(posedge gclk) begin
        if (!rst_n)
          value <= 16'h4000;
        else
          value <= ahb_hwdata[15:0];
      end

      assign coef[set][bin] = value;
    end
  end

  // SWAP STATE
  // A snapshot counts only when it has seen every write sent so far, so an
  // older snapshot can never clear PENDING for an arm still in the channel.
  logic arm;
  logic report_current;

  assign arm = write_load && sel_swap;
  assign report_current = snap_updated && snap_sequence == sequence_count;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      active <= 1'b0;
      sequence_count <= 2'd0;
    end else begin
      if (write_load)
        sequence_count <= sequence_count + 2'd1;
      if (arm)
        pending <= 1'b1;
      else if (report_current && !snap_armed)
        pending <= 1'b0;
      if (report_current)
        active <= snap_active;
    end
  end

  // WRITE CHANNEL
  // The held data loads only with a sent write, so whatever the clk end
  // applies is a write that the port accepted.
  always_ff @(posedge hclk) begin
    if (!rst_n)
      write_req <= 1'b0;
    else if (write_load)
      write_req <= !write_req;
  end

  always_ff @(posedge hclk) begin
    if (write_load) begin
      write_addr <= data_word;
      write_data <= ahb_hwdata[23:0];
    end
  end

  // READ DATA
  logic [7:0]  count_nonzero;
  logic [15:0] coef_read;
  logic [31:0] read_data;

  always_comb begin
    for (int p = 0; p < 8; p++)
      count_nonzero[p] = |snap_count[16*p +: 16];
  end

  always_comb begin
    coef_read = 16'd0;
    for (int bin = 0; bin < 24; bin++) begin
      if (data_word[4:0] == 5'(bin))
        coef_read = coef[data_word[5]][bin];
    end
  end

  always_comb begin
    read_data = 32'd0;
    if (sel_id)
      read_data = ID_VALUE;
    else if (sel_ctrl)
      read_data[1:0] = ctrl;
    else if (sel_depth)
      read_data[7:0] = depth;
    else if (sel_bin_base)
      read_data[7:0] = bin_base;
    else if (sel_inv_ft)
      read_data[15:0] = inv_ft;
    else if (sel_smooth)
      read_data[2:0] = smooth;
    else if (sel_thresh)
      read_data[23:0] = thresh;
    else if (sel_swap)
      read_data[1:0] = {pending, active};
    else if (sel_status)
      read_data[16:0] = {snap_armed, count_nonzero, snap_filled};
    else if (sel_count)
      read_data[15:0] = snap_count[16*data_word[2:0] +: 16];
    else if (sel_tap_up)
      read_data = snap_tap_up;
    else if (sel_tap_lo)
      read_data = snap_tap_lo;
    else if (sel_coef)
      read_data[15:0] = coef_read;
  end

  always_ff @(posedge hclk) begin
    if (deciding && !is_write)
      ahb_hrdata <= read_data;
  end

endmodule
