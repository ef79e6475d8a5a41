// Self-checking testbench of the equalizer block against a cycle-exact reference.
module fdeq_tb;

  import fdeq_pkg::*;
  import fdeq_tb_pkg::*;

  localparam int EDGE_BITS = 24 * SPAN;
  localparam int STAGES = 12;           // acceptance edge to output edge, inclusive
  localparam int HISTORY = 256;
  localparam int SHOWN = 24;            // mismatch lines printed per run
  localparam int CASE_BLOCKS = 1024;
  localparam int STATUS_LAG = 120;      // clk edges a status snapshot may trail the DSP side
  localparam int CHANNEL_CYCLES = 12;   // hclk cycles from sending a write to its acknowledgement, at most
  localparam int STATUS_READY_EDGE = 8; // hclk edge after hresetn rises from which STATUS is served
  localparam int STALL_CYCLES = 400;
  localparam int HCLK_PERIOD_PS = 2000;
  localparam int HCLK_FIRST_RISE_PS = 1370;   // as the clock process starts hclk
  localparam int EDGE_MARGIN_PS = 50;         // closest an hresetn transition comes to a clock edge

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_DEPTH      = 12'h008;
  localparam logic [11:0] ADDR_BIN_BASE   = 12'h00C;
  localparam logic [11:0] ADDR_INV_FT     = 12'h010;
  localparam logic [11:0] ADDR_SMOOTH     = 12'h014;
  localparam logic [11:0] ADDR_THRESH     = 12'h018;
  localparam logic [11:0] ADDR_SWAP       = 12'h01C;
  localparam logic [11:0] ADDR_PAR_INJECT = 12'h020;
  localparam logic [11:0] ADDR_PAR_CLEAR  = 12'h024;
  localparam logic [11:0] ADDR_STATUS     = 12'h028;
  localparam logic [11:0] ADDR_PAR_COUNT  = 12'h040;
  localparam logic [11:0] ADDR_TAP_UP     = 12'h060;
  localparam logic [11:0] ADDR_TAP_LO     = 12'h064;
  localparam logic [11:0] ADDR_COEF       = 12'h100;
  localparam logic [31:0] ID_VALUE        = 32'h4644_5131;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  typedef enum int {RESPONSE_OKAY, RESPONSE_ERROR, RESPONSE_ANY} response_t;
  typedef enum int {DSP_RESET, DSP_UNKNOWN, DSP_READY} dsp_view_t;
  typedef enum int {TRAFFIC_OFF, TRAFFIC_STREAM, TRAFFIC_SINGLE_GAPS, TRAFFIC_RANDOM_GAPS, TRAFFIC_CONSTANT, TRAFFIC_CASE} traffic_t;
  typedef enum int {TONE_OFF, TONE_HOLD, TONE_LIVE} tone_t;
  typedef enum int {PULSE_IDLE, PULSE_CHANNEL, PULSE_ACCEPTED, PULSE_ARMED, PULSE_READ} pulse_t;

  typedef struct {
    bit           valid;
    bit [575:0]   data;
    bit [575:0]   result;
    bit [575:0]   alternate;     // result with the tap factors still crossing
    bit           candidates;
    bit           set;
    int           block;
    longint       accept_edge;
  } stage_t;

  typedef struct {
    bit           ours;
    bit  [1:0]    trans;
    bit           write;
    bit  [11:0]   addr;
    bit  [2:0]    size;
    bit  [31:0]   wdata;
    bit  [2:0]    burst;
    bit  [3:0]    prot;
    response_t    response;
    bit  [31:0]   rdata;
    bit  [31:0]   rmask;
    int           min_waits;
    int           max_waits;
    int           other_waits;
    bit           late_view;     // prediction redone when the data phase starts
    bit           early_check;   // tap read judged against the hclk edge that samples it
    int           id;
    longint       address_cycle; // hclk cycle that carries the address phase
    bit           port_reset;    // address phase ended at an edge where the port was in reset
    int           release_edges; // hclk edges since hresetn rose, at that edge
    realtime      address_end;
  } transfer_t;

  typedef struct {
    bit           done;
    bit           cut;           // data phase cut by a fabric reset, not judged
    bit           error;
    bit  [31:0]   rdata;
    int           waits;
    longint       address_cycle;
    int           release_edges;
    realtime      address_end;
  } outcome_t;

  // RUN OPTIONS
  string test_name;
  int seed;
  int depth_option;
  real period_ns;
  longint limit_ns;
  bit [63:0] random_state;

  // CLOCKS AND RESETS
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  // DSP PORTS
  logic                 fft_valid;
  logic                 fft_swap;
  logic [575:0]         fft_data;
  logic                 tone_valid;
  logic [71:0]          tone_data;
  logic                 ifft_valid;
  logic [575:0]         ifft_data;
  logic [EDGE_BITS-1:0] edge_w_in;
  logic [EDGE_BITS-1:0] edge_e_in;
  logic [EDGE_BITS-1:0] edge_w_out;
  logic [EDGE_BITS-1:0] edge_e_out;

  // REGISTER PORT
  logic        ahb_hsel;
  logic        ahb_hwrite;
  logic        ahb_hready;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  // TEST PORTS
  logic                test_mode;
  logic                scan_en;
  logic [SCAN_TOP-1:0] scan_in;
  logic [SCAN_TOP-1:0] scan_out;

  fdeq_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .fft_valid(fft_valid),
    .fft_swap(fft_swap),
    .fft_data(fft_data),
    .tone_valid(tone_valid),
    .tone_data(tone_data),
    .ifft_valid(ifft_valid),
    .ifft_data(ifft_data),
    .edge_w_in(edge_w_in),
    .edge_e_in(edge_e_in),
    .edge_w_out(edge_w_out),
    .edge_e_out(edge_e_out),
    .ahb_hsel(ahb_hsel),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hready(ahb_hready),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RANDOM NUMBERS
  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit [575:0] random_block();
    bit [575:0] block;
    for (int word = 0; word < 18; word++)
      block[32*word +: 32] = random_word();
    return block;
  endfunction

  function automatic bit [23:0] extreme_bin();
    bit [11:0] parts [2];
    for (int part = 0; part < 2; part++) begin
      case (random_below(3))
        0: parts[part] = 12'h7FF;
        1: parts[part] = 12'h800;
        default: parts[part] = 12'(random_word());
      endcase
    end
    return {parts[0], parts[1]};
  endfunction

  // ERRORS
  int errors;
  longint edge_count;

  function automatic void fail(string text);
    errors++;
    if (errors <= SHOWN)
      $display("MISMATCH at %0t ps, clk edge %0d: %s", $time, edge_count, text);
    else if (errors == SHOWN + 1)
      $display("MISMATCH further lines suppressed");
  endfunction

  // REFERENCE CONFIGURATION (DSP COPIES)
  int          model_depth;
  int          model_base;
  logic [15:0] model_inv_ft;
  int          model_mu;
  longint      model_thresh;
  bit          model_est_en;
  bit          model_tap_en;
  logic [15:0] model_coef [2][24];
  bit          model_active;
  bit          model_armed;
  bit          model_ring;        // edge links closed through the bench registers
  bit          fabric_hold;       // fill held clear by the fabric reset
  bit          factor_change;     // a BIN_BASE or INV_FT write on its way
  int          next_base;
  logic [15:0] next_inv_ft;
  int          switch_block;

  // REFERENCE STATE
  bit [4:0]    reset_history;
  int          fill;
  longint      accept_count;
  bit [575:0]  block_history [HISTORY];
  int          block_index_history [HISTORY];
  int          stream_index;
  stage_t      pipe [1:STAGES];
  longint      swap_edge;
  realtime     swap_moment;
  longint      release_edge;        // first edge that samples rst_n high
  longint      first_accept_edge;   // first edge that may accept a block after it
  bit          was_running;
  longint      rail_high;
  longint      rail_low;
  logic [3:0]  sum_clips [24];        // directions in which each bin's sum saturated
  logic [3:0]  rail_shown [24];       // directions in which a clipped sum reached the output
  longint      blocks_checked;
  bit          filled_state;
  longint      filled_changed;
  bit          armed_state;
  longint      armed_changed;
  bit          parity_quiet;
  logic [63:0] tap_history [256];
  realtime     edge_time [256];
  longint      taps_changed;
  int          early_reads;
  int          early_samples;

  estimate_t   estimator_pipe [0:8];
  bit          estimator_valid [0:8];
  bit          estimator_update [0:8];
  longint      smooth_state [4];
  longint      broadcast_tap [4];
  longint      partition_tap [4];
  longint      used_tap [4];

  // CONFIGURATION (FABRIC COPIES)
  logic [1:0]  reg_ctrl;
  logic [7:0]  reg_depth;
  logic [7:0]  reg_base;
  logic [15:0] reg_inv_ft;
  logic [2:0]  reg_smooth;
  logic [23:0] reg_thresh;
  logic [15:0] reg_coef [2][24];
  bit          reg_active;
  bit          reg_pending;
  dsp_view_t   dsp_view;
  int          parity_expected [8];

  // STIMULUS CONTROL
  traffic_t    traffic_mode;
  tone_t       tone_mode;
  int          gap_percent;
  int          gap_period;
  bit          extreme_data;
  bit          rail_data;
  bit          swap_request;
  bit          swap_noise;
  bit          arm_outstanding;
  bit [575:0]  constant_block;
  logic [71:0] held_tone;
  int          tone_exponent_min;
  int          tone_side_drop;
  int          case_blocks;
  int          case_sent;
  bit          checking;
  longint      unknown_until;

  // MEASUREMENTS
  bit          measure_throughput;
  longint      first_valid_edge;
  longint      last_valid_edge;
  longint      valid_edges;
  longint      step_edge;            // edge that launches the new tone
  bit          step_pending;
  longint      step_seen_edge;
  bit [575:0]  last_output;
  bit          last_output_known;
  int          latency_offsets [8][5];
  realtime     hresetn_fall_time;
  realtime     hresetn_rise_time;
  real         status_ready_most;    // ns from the rise of hresetn to the first STATUS read served
  real         status_refused_most;  // ns from the rise of hresetn to the last STATUS read refused
  int          status_cases;
  int          status_ready_edge;
  int          status_refused_edge;
  int          status_refused_at [16];   // STATUS polls by the edge after the rise of hresetn
  int          status_served_at [16];
  real         pending_clear_most;
  int          first_at_edge [3];    // pulses by the edge after the rise that ends the first address phase
  int          third_taken;          // transfers at the third edge after the rise, taken as usual
  int          pending_stuck;
  int          pulses_of_length [4];

  // MODEL CASE FILES
  bit [624:0]  case_in [CASE_BLOCKS];
  bit [576:0]  case_out [CASE_BLOCKS];
  bit [31:0]   case_cfg [30];
  bit [71:0]   case_tone [1];
  bit [31:0]   case_taps [2];
  bit          case_mode;
  int          case_checked;
  int          case_disagreed;

  // EDGE LINKS
  logic [EDGE_BITS-1:0] west_link [2];
  logic [EDGE_BITS-1:0] east_link [2];
  logic [EDGE_BITS-1:0] case_west;
  logic [EDGE_BITS-1:0] case_east;

  always @(posedge clk) begin
    west_link[0] <= edge_w_out;
    west_link[1] <= west_link[0];
    east_link[0] <= edge_e_out;
    east_link[1] <= east_link[0];
  end

  assign edge_e_in = case_mode ? case_east : west_link[1];
  assign edge_w_in = case_mode ? case_west : east_link[1];

  // REFERENCE MODEL
  function automatic bit [575:0] equalize_block(bit [575:0] block, logic [23:0] west, logic [23:0] east, bit set,
                                               int base, logic [15:0] inv_ft, bit tally);
    bit [575:0] result;
    logic [23:0] x_lo;
    logic [23:0] x_hi;
    longint factor_lo;
    longint factor_hi;
    logic [23:0] out;
    logic [3:0] clipped;
    logic [3:0] shown;

    for (int bin = 0; bin < BLOCK_BINS; bin++) begin
      x_lo = (bin == 0) ? west : block_bin(block, bin - 1);
      x_hi = (bin == BLOCK_BINS - 1) ? east : block_bin(block, bin + 1);
      factor_lo = static_factor(base, bin - 1, inv_ft);
      factor_hi = static_factor(base, bin + 1, inv_ft);
      out = equalize_bin(block_bin(block, bin), x_lo, x_hi,
                         coupling_tap(factor_lo, used_tap[0]), coupling_tap(factor_lo, used_tap[1]),
                         coupling_tap(factor_hi, used_tap[2]), coupling_tap(factor_hi, used_tap[3]),
                         model_coef[set][bin], clipped, shown);
      result[24*bin +: 24] = out;
      if (!tally)
        continue;

      sum_clips[bin] |= clipped;
      rail_shown[bin] |= shown;
      if (out[23:12] == 12'h7FF || out[11:0] == 12'h7FF)
        rail_high++;
      if (out[23:12] == 12'h800 || out[11:0] == 12'h800)
        rail_low++;
    end
    return result;
  endfunction

  function automatic void estimator_step(bit running);
    estimate_t sample;
    logic [71:0] tone;

    for (int part = 0; part < 4; part++) begin
      used_tap[part] = partition_tap[part];
      partition_tap[part] = broadcast_tap[part];
      broadcast_tap[part] = model_tap_en ? broadcast(smooth_state[part]) : 0;
    end

    if (estimator_valid[8] && estimator_update[8]) begin
      smooth_state[0] = smooth(smooth_state[0], estimator_pipe[8].up_re, model_mu);
      smooth_state[1] = smooth(smooth_state[1], estimator_pipe[8].up_im, model_mu);
      smooth_state[2] = smooth(smooth_state[2], estimator_pipe[8].lo_re, model_mu);
      smooth_state[3] = smooth(smooth_state[3], estimator_pipe[8].lo_im, model_mu);
    end

    for (int stage = 8; stage > 0; stage--) begin
      estimator_pipe[stage] = estimator_pipe[stage - 1];
      estimator_valid[stage] = estimator_valid[stage - 1];
      estimator_update[stage] = estimator_update[stage - 1];
    end
    tone = tone_data;
    sample = estimate(tone);
    estimator_pipe[0] = sample;
    estimator_valid[0] = (tone_valid === 1'b1);
    estimator_update[0] = (tone_valid === 1'b1) && model_est_en && (sample.energy >= model_thresh);

    if (!running) begin
      for (int part = 0; part < 4; part++)
        smooth_state[part] = 0;
      for (int stage = 0; stage <= 8; stage++)
        estimator_valid[stage] = 1'b0;
    end
  endfunction

  function automatic void reference_step();
    bit running;
    bit accepted;
    stage_t entry;
    logic [23:0] west;
    logic [23:0] east;

    reset_history = {reset_history[3:0], rst_n === 1'b1};
    running = reset_history[2] && reset_history[3] && reset_history[4];
    if (reset_history[1:0] == 2'b01)
      release_edge = edge_count;
    if (running && !was_running)
      first_accept_edge = edge_count;
    was_running = running;
    estimator_step(running);

    accepted = running && (fft_valid === 1'b1);
    entry.valid = 1'b0;
    entry.data = '0;
    entry.result = '0;
    entry.alternate = '0;
    entry.candidates = 1'b0;
    entry.set = 1'b0;
    entry.block = -1;
    entry.accept_edge = edge_count;

    if (!running || fabric_hold)
      fill = 0;

    if (accepted) begin
      if (fft_swap === 1'b1 && model_armed) begin
        model_active = !model_active;
        model_armed = 1'b0;
        swap_edge = edge_count;
        swap_moment = $realtime;
      end
      if (fabric_hold) begin
        fill = 0;
      end else if (fill == model_depth) begin
        entry.valid = 1'b1;
        entry.data = block_history[(accept_count - model_depth) % HISTORY];
        entry.block = block_index_history[(accept_count - model_depth) % HISTORY];
        entry.set = model_active;
      end else begin
        fill++;
      end
      block_history[accept_count % HISTORY] = fft_data;
      block_index_history[accept_count % HISTORY] = stream_index;
      accept_count++;
      stream_index++;
    end

    for (int stage = STAGES; stage > 1; stage--)
      pipe[stage] = pipe[stage - 1];
    pipe[1] = entry;
    if (!running) begin
      for (int stage = 1; stage <= STAGES; stage++)
        pipe[stage].valid = 1'b0;
    end

    if ((running && !fabric_hold && fill == model_depth) != filled_state) begin
      filled_state = !filled_state;
      filled_changed = edge_count;
    end
    if (model_armed != armed_state) begin
      armed_state = model_armed;
      armed_changed = edge_count;
    end
    if (tap_history[(edge_count - 1) % 256] != {pack_tap(broadcast_tap[0], broadcast_tap[1]), pack_tap(broadcast_tap[2], broadcast_tap[3])})
      taps_changed = edge_count;
    tap_history[edge_count % 256] = {pack_tap(broadcast_tap[0], broadcast_tap[1]), pack_tap(broadcast_tap[2], broadcast_tap[3])};

    if (pipe[6].valid) begin
      if (model_ring) begin
        west = block_bin(pipe[6].data, BLOCK_BINS - 1);
        east = block_bin(pipe[6].data, 0);
      end else begin
        west = edge_w_in;
        east = edge_e_in;
      end
      pipe[6].result = equalize_block(pipe[6].data, west, east, pipe[6].set, model_base, model_inv_ft, 1'b1);
      if (factor_change) begin
        pipe[6].alternate = equalize_block(pipe[6].data, west, east, pipe[6].set, next_base, next_inv_ft, 1'b0);
        pipe[6].candidates = 1'b1;
      end
    end
  endfunction

  always @(posedge clk) begin
    edge_count++;
    edge_time[edge_count % 256] = $realtime;
    reference_step();
  end

  // OUTPUT CHECKS
  stage_t     expected_history [8];
  bit [575:0] output_history [8];
  bit         output_valid_history [8];

  function automatic string offset_hint(int part, int bin);
    stage_t now;
    now = expected_history[edge_count % 8];
    for (int back = 1; back <= 3; back++) begin
      stage_t old;
      old = expected_history[(edge_count - back) % 8];
      if (old.valid && ifft_data[72*part + 24*bin +: 24] === old.result[72*part + 24*bin +: 24])
        return $sformatf(" (matches the block due %0d edge(s) earlier)", back);
      if (output_valid_history[(edge_count - back) % 8]
          && output_history[(edge_count - back) % 8][72*part + 24*bin +: 24] === now.result[72*part + 24*bin +: 24])
        return $sformatf(" (expected value appeared %0d edge(s) earlier)", back);
    end
    return "";
  endfunction

  function automatic void record_latency(int part, bit matched);
    stage_t now;
    now = expected_history[edge_count % 8];
    if (matched) begin
      latency_offsets[part][2]++;
      return;
    end
    for (int back = 1; back <= 2; back++) begin
      stage_t old;
      old = expected_history[(edge_count - back) % 8];
      if (old.valid && ifft_data[72*part +: 72] === old.result[72*part +: 72])
        latency_offsets[part][2 + back]++;
      if (output_valid_history[(edge_count - back) % 8]
          && output_history[(edge_count - back) % 8][72*part +: 72] === now.result[72*part +: 72])
        latency_offsets[part][2 - back]++;
    end
  endfunction

  // A factor write lands on no fixed block, but every block must be wholly on the old factors or
  // wholly on the new ones, and the first block on the new ones is the same for all 24 bins.
  function automatic void check_candidates(stage_t expected);
    bit old_whole;
    bit new_whole;
    logic [23:0] got;
    logic [23:0] old_bins;
    logic [23:0] new_bins;
    int other_bins;

    old_whole = (ifft_data === expected.result);
    new_whole = (ifft_data === expected.alternate);
    if (switch_block < 0 && new_whole && !old_whole)
      switch_block = expected.block;
    for (int part = 0; part < PARTS; part++)
      record_latency(part, ifft_data[72*part +: 72] === expected.result[72*part +: 72]
                           || ifft_data[72*part +: 72] === expected.alternate[72*part +: 72]);
    if (switch_block < 0 ? old_whole : new_whole)
      return;

    old_bins = '0;
    new_bins = '0;
    other_bins = 0;
    for (int bin = 0; bin < BLOCK_BINS; bin++) begin
      got = ifft_data[24*bin +: 24];
      old_bins[bin] = (got === expected.result[24*bin +: 24]);
      new_bins[bin] = (got === expected.alternate[24*bin +: 24]);
      other_bins += !old_bins[bin] && !new_bins[bin];
    end
    if (old_whole)
      fail($sformatf("block %0d (accepted at edge %0d) uses the old tap factors after block %0d switched to the new ones",
                     expected.block, expected.accept_edge, switch_block));
    else
      fail($sformatf("block %0d (accepted at edge %0d) mixes tap factors: bins %06h match the old, %06h the new, %0d neither",
                     expected.block, expected.accept_edge, old_bins, new_bins, other_bins));
  endfunction

  function automatic void check_outputs();
    stage_t expected;
    stage_t exchange;
    bit [575:0] case_expected;
    bit partition_ok;

    expected = pipe[STAGES];
    exchange = pipe[3];
    expected_history[edge_count % 8] = expected;
    output_history[edge_count % 8] = ifft_data;
    output_valid_history[edge_count % 8] = (ifft_valid === 1'b1);

    if (measure_throughput && ifft_valid === 1'b1) begin
      if (first_valid_edge < 0)
        first_valid_edge = edge_count;
      last_valid_edge = edge_count;
      valid_edges++;
    end

    if (ifft_valid === 1'b1) begin
      if (step_edge >= 0 && step_seen_edge < 0 && last_output_known && ifft_data !== last_output)
        step_seen_edge = edge_count;
      last_output = ifft_data;
      last_output_known = 1'b1;
    end

    if (!checking || edge_count <= unknown_until)
      return;

    if (ifft_valid !== expected.valid)
      fail($sformatf("ifft_valid is %b, expected %b", ifft_valid, expected.valid));

    if (expected.valid && expected.candidates) begin
      blocks_checked++;
      check_candidates(expected);
    end else if (expected.valid) begin
      blocks_checked++;
      for (int part = 0; part < PARTS; part++) begin
        partition_ok = (ifft_data[72*part +: 72] === expected.result[72*part +: 72]);
        record_latency(part, partition_ok);
        if (!partition_ok) begin
          for (int bin = 0; bin < BINS; bin++) begin
            if (ifft_data[72*part + 24*bin +: 24] !== expected.result[72*part + 24*bin +: 24])
              fail($sformatf("partition %0d bin %0d (block %0d accepted at edge %0d, set %0d): expected %06h, got %06h%s",
                             part, bin, expected.block, expected.accept_edge, expected.set,
                             expected.result[72*part + 24*bin +: 24], ifft_data[72*part + 24*bin +: 24],
                             offset_hint(part, bin)));
          end
        end
      end
      if (case_mode && expected.block >= 0 && expected.block < case_blocks) begin
        case_expected = case_out[expected.block][575:0];
        if (expected.result !== case_expected) begin
          case_disagreed++;
          fail($sformatf("reference and model file disagree on block %0d", expected.block));
        end
        for (int bin = 0; bin < BLOCK_BINS; bin++) begin
          if (ifft_data[24*bin +: 24] !== case_expected[24*bin +: 24])
            fail($sformatf("model case block %0d bin %0d: file %06h, got %06h",
                           expected.block, bin, case_expected[24*bin +: 24], ifft_data[24*bin +: 24]));
        end
        case_checked++;
      end
    end

    if (exchange.valid) begin
      if (edge_w_out !== block_bin(exchange.data, 0))
        fail($sformatf("edge_w_out is %06h, expected bin 0 of block %0d, %06h",
                       edge_w_out, exchange.block, block_bin(exchange.data, 0)));
      if (edge_e_out !== block_bin(exchange.data, BLOCK_BINS - 1))
        fail($sformatf("edge_e_out is %06h, expected bin 23 of block %0d, %06h",
                       edge_e_out, exchange.block, block_bin(exchange.data, BLOCK_BINS - 1)));
    end
  endfunction

  // STIMULUS
  function automatic logic [23:0] random_tone_bin(int exponent);
    int magnitude;
    int re;
    int im;
    magnitude = 1 << exponent;
    re = random_below(2 * magnitude) - magnitude;
    im = random_below(2 * magnitude) - magnitude;
    if (re > 2047)
      re = 2047;
    if (im > 2047)
      im = 2047;
    return {12'(re), 12'(im)};
  endfunction

  // With both taps near 2.0, one part at a rail pushes every sum past it, while the other part
  // keeps its sums a few hundred codes inside.
  function automatic bit [575:0] rail_block();
    bit [575:0] block;
    bit positive;
    bit imaginary;
    int near;
    logic [11:0] rail;

    positive = random_below(2) == 1;
    imaginary = random_below(2) == 1;
    rail = positive ? 12'h7FF : 12'h800;
    for (int bin = 0; bin < BLOCK_BINS; bin++) begin
      near = 1433 + random_below(206);
      if (!positive)
        near = -near;
      block[24*bin +: 24] = imaginary ? {12'(near), rail} : {rail, 12'(near)};
    end
    return block;
  endfunction

  function automatic logic [71:0] random_tone();
    int exponent;
    int side;
    exponent = tone_exponent_min + random_below(12 - tone_exponent_min);
    side = exponent - tone_side_drop - random_below(4);
    if (side < 0)
      side = 0;
    if (random_below(32) == 0)
      return {random_tone_bin(side), random_tone_bin(side), 24'h000000};
    return {random_tone_bin(side), random_tone_bin(side), random_tone_bin(exponent)};
  endfunction

  function automatic void drive_inputs();
    bit valid;
    bit [575:0] block;

    case (traffic_mode)
      TRAFFIC_STREAM, TRAFFIC_CONSTANT: valid = 1'b1;
      TRAFFIC_SINGLE_GAPS: valid = (edge_count % gap_period) != 0;
      TRAFFIC_RANDOM_GAPS: valid = random_below(100) >= gap_percent;
      TRAFFIC_CASE: valid = (case_sent < case_blocks + model_depth);
      default: valid = 1'b0;
    endcase

    block = random_block();
    if (extreme_data) begin
      for (int bin = 0; bin < BLOCK_BINS; bin++)
        block[24*bin +: 24] = extreme_bin();
    end
    if (rail_data)
      block = rail_block();
    if (traffic_mode == TRAFFIC_CONSTANT)
      block = constant_block;
    if (traffic_mode == TRAFFIC_CASE && valid) begin
      block = (case_sent < case_blocks) ? case_in[case_sent][575:0] : '0;
      case_sent++;
    end

    fft_valid = valid;
    fft_data = block;
    if (valid && swap_request) begin
      fft_swap = 1'b1;
      swap_request = 1'b0;
    end else if (valid) begin
      fft_swap = swap_noise && !arm_outstanding && random_below(4) == 0;
    end else begin
      fft_swap = random_below(2) == 0;
    end

    case (tone_mode)
      TONE_HOLD: begin
        if (step_pending) begin
          step_edge = edge_count;
          step_pending = 1'b0;
        end
        tone_valid = 1'b1;
        tone_data = held_tone;
      end
      TONE_LIVE: begin
        tone_valid = random_below(4) != 0;
        tone_data = random_tone();
      end
      default: begin
        tone_valid = 1'b0;
        tone_data = {random_word(), random_word(), random_word()};
      end
    endcase

    if (pipe[5].valid && pipe[5].block >= 0 && pipe[5].block < case_blocks) begin
      case_west = case_in[pipe[5].block][599:576];
      case_east = case_in[pipe[5].block][623:600];
    end else begin
      case_west = 24'(random_word());
      case_east = 24'(random_word());
    end
  endfunction

  always @(negedge clk) begin
    check_outputs();
    drive_inputs();
  end

  // REGISTER PORT MASTER
  transfer_t   bus_queue [$];
  outcome_t    bus_outcome [4096];
  int          bus_issued;
  transfer_t   address_phase;
  transfer_t   data_phase;
  bit          address_live;
  bit          data_live;
  bit          bus_ready;
  bit          data_error;          // data phase ended with hresp high
  int          data_cycles;
  bit [1:0]    data_trace [$];      // {hreadyout, hresp} of each data cycle
  bit [31:0]   data_seen;
  int          data_taken;          // data cycle in which hrdata was taken
  bit [31:0]   data_early;          // hrdata in the cycle before the last
  longint      data_start;
  longint      bus_cycle;           // counts falling hclk edges
  longint      channel_sent;        // cycle at whose end the last write entered the channel
  longint      hresetn_release;     // cycle in which hresetn rose
  longint      rst_n_release;       // hclk cycle in which rst_n rose
  int          dsp_resets;
  int          channel_writes;
  int          busy_writes;
  int          most_waits;
  int          reset_cycles;
  bit          hresetn_request;
  bit          bus_checking;
  int          writes_since_reset;  // channel writes since the port last entered reset
  int          cut_transfers;
  longint      master_resets;

  // FABRIC RESET AT THE PORT
  // The port is in reset at every hclk edge from the fall of hresetn up to and including the
  // second edge after its rise, however short the pulse.
  bit          rise_since_edge;
  int          edges_after_rise;    // 0 while hresetn is low at the edge
  bit          port_in_reset;       // at the last rising hclk edge
  int          fall_edges;          // rising hclk edges since hresetn last fell
  realtime     last_hclk_rise;

  always @(posedge hresetn)
    rise_since_edge = 1'b1;

  always @(posedge hclk) begin
    if (hresetn !== 1'b1)
      edges_after_rise = 0;
    else if (rise_since_edge)
      edges_after_rise = 1;
    else if (edges_after_rise < 1000000)
      edges_after_rise++;
    rise_since_edge = 1'b0;
    port_in_reset = edges_after_rise <= 2;
    if (fall_edges < 1000000)
      fall_edges++;
    last_hclk_rise = $realtime;
  end

  function automatic bit is_coef(logic [11:0] addr, output int set, output int index);
    int offset;
    set = 0;
    index = 0;
    if (addr < ADDR_COEF || addr >= ADDR_COEF + 12'h100)
      return 1'b0;
    offset = int'(addr - ADDR_COEF);
    set = offset / 128;
    index = (offset % 128) / 4;
    return index < 24;
  endfunction

  function automatic bit needs_dsp(logic [11:0] addr);
    return addr == ADDR_STATUS || addr == ADDR_TAP_UP || addr == ADDR_TAP_LO
           || (addr >= ADDR_PAR_COUNT && addr < ADDR_PAR_COUNT + 32);
  endfunction

  // Bits that changed on the DSP side within the snapshot lag, or whose change time is unknown, are masked.
  function automatic void predict_status(output logic [31:0] value, output logic [31:0] mask);
    value = '0;
    mask = 32'hFFFE_0000;
    if (edge_count - filled_changed > STATUS_LAG) begin
      value[7:0] = {8{filled_state}};
      mask[7:0] = 8'hFF;
    end
    if (parity_quiet) begin
      for (int part = 0; part < PARTS; part++)
        value[8 + part] = parity_expected[part] != 0;
      mask[15:8] = 8'hFF;
    end
    if (edge_count - armed_changed > STATUS_LAG && !(arm_outstanding && !model_armed)) begin
      value[16] = armed_state;
      mask[16] = 1'b1;
    end
  endfunction

  function automatic bit tap_seen(logic [31:0] value, bit lower);
    for (int index = 0; index < 256; index++) begin
      if ((lower ? tap_history[index][31:0] : tap_history[index][63:32]) == value)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // True if the broadcast held value after some clk edge of the last 256 that lies before the moment.
  function automatic bit tap_held_before(logic [31:0] value, bit lower, realtime moment);
    for (longint edge_index = edge_count; edge_index > edge_count - 256 && edge_index > 0; edge_index--) begin
      if (edge_time[edge_index % 256] < moment
          && (lower ? tap_history[edge_index % 256][31:0] : tap_history[edge_index % 256][63:32]) == value)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // A DSP-side change at clk edge t must not reach a read that samples at one of the first three
  // hclk edges after t. A read samples one hclk cycle after its address phase ends.
  function automatic void check_early_tap(logic [11:0] addr, logic [31:0] value, realtime address_end);
    realtime sample;
    realtime window_start;
    logic [31:0] latest;
    bit lower;

    lower = addr == ADDR_TAP_LO;
    sample = address_end + HCLK_PERIOD_PS * 1ps;
    window_start = sample - 3 * HCLK_PERIOD_PS * 1ps;
    latest = value;
    for (longint edge_index = edge_count; edge_index > edge_count - 256 && edge_index > 0; edge_index--) begin
      if (edge_time[edge_index % 256] < sample) begin
        latest = lower ? tap_history[edge_index % 256][31:0] : tap_history[edge_index % 256][63:32];
        break;
      end
    end

    early_reads++;
    if (!tap_held_before(latest, lower, window_start))
      early_samples++;
    if (!tap_held_before(value, lower, window_start))
      fail($sformatf("read of %03h sampled at %0.2f ns returned %08h, a tap that the DSP side set less than three hclk edges before",
                     addr, sample / 1ns, value));
  endfunction

  function automatic void predict(ref transfer_t transfer);
    int set;
    int index;
    transfer.response = RESPONSE_OKAY;
    transfer.rdata = '0;
    transfer.rmask = '1;

    if (transfer.size != 3'd2 || transfer.addr[1:0] != 2'b00) begin
      transfer.response = RESPONSE_ERROR;
      return;
    end

    if (needs_dsp(transfer.addr)) begin
      transfer.rmask = '0;
      if (transfer.write)
        transfer.response = RESPONSE_ERROR;
      else if (dsp_view == DSP_RESET)
        transfer.response = RESPONSE_ERROR;
      else if (dsp_view == DSP_UNKNOWN)
        transfer.response = RESPONSE_ANY;
      if (transfer.addr == ADDR_STATUS)
        predict_status(transfer.rdata, transfer.rmask);
      if (transfer.addr >= ADDR_PAR_COUNT && transfer.addr < ADDR_PAR_COUNT + 32 && parity_quiet) begin
        transfer.rdata = parity_expected[(transfer.addr - ADDR_PAR_COUNT) / 4];
        transfer.rmask = '1;
      end
      return;
    end

    if (is_coef(transfer.addr, set, index)) begin
      if (transfer.write && (set == int'(reg_active) || reg_pending))
        transfer.response = RESPONSE_ERROR;
      transfer.rdata = {16'h0000, reg_coef[set][index]};
      return;
    end

    case (transfer.addr)
      ADDR_ID: begin
        transfer.rdata = ID_VALUE;
        if (transfer.write)
          transfer.response = RESPONSE_ERROR;
      end
      ADDR_CTRL: transfer.rdata = {30'd0, reg_ctrl};
      ADDR_DEPTH: begin
        transfer.rdata = {24'd0, reg_depth};
        if (transfer.write && (transfer.wdata < 16 || transfer.wdata > 128))
          transfer.response = RESPONSE_ERROR;
      end
      ADDR_BIN_BASE: begin
        transfer.rdata = {24'd0, reg_base};
        if (transfer.write && transfer.wdata > 143)
          transfer.response = RESPONSE_ERROR;
      end
      ADDR_INV_FT: transfer.rdata = {16'd0, reg_inv_ft};
      ADDR_SMOOTH: transfer.rdata = {29'd0, reg_smooth};
      ADDR_THRESH: transfer.rdata = {8'd0, reg_thresh};
      ADDR_SWAP: begin
        transfer.rdata = {30'd0, reg_pending, reg_active};
        if (reg_pending)
          transfer.rmask = 32'hFFFF_FFFC;
        if (transfer.write && transfer.wdata[0] && reg_pending)
          transfer.response = RESPONSE_ERROR;
      end
      ADDR_PAR_INJECT, ADDR_PAR_CLEAR: transfer.rdata = '0;
      default: transfer.response = RESPONSE_ERROR;
    endcase
  endfunction

  function automatic void apply_write(transfer_t transfer);
    int set;
    int index;
    if (is_coef(transfer.addr, set, index)) begin
      reg_coef[set][index] = transfer.wdata[15:0];
      return;
    end
    case (transfer.addr)
      ADDR_CTRL: reg_ctrl = transfer.wdata[1:0];
      ADDR_DEPTH: reg_depth = transfer.wdata[7:0];
      ADDR_BIN_BASE: reg_base = transfer.wdata[7:0];
      ADDR_INV_FT: reg_inv_ft = transfer.wdata[15:0];
      ADDR_SMOOTH: reg_smooth = transfer.wdata[2:0];
      ADDR_THRESH: reg_thresh = transfer.wdata[23:0];
      ADDR_SWAP: begin
        if (transfer.wdata[0])
          reg_pending = 1'b1;
      end
      default: ;
    endcase
  endfunction

  function automatic void reset_fabric_copies();
    reg_ctrl = 2'b11;
    reg_depth = 8'd16;
    reg_base = 8'd0;
    reg_inv_ft = 16'd0;
    reg_smooth = 3'd4;
    reg_thresh = 24'h000400;
    reg_active = 1'b0;
    reg_pending = 1'b0;
    for (int set = 0; set < 2; set++)
      for (int index = 0; index < 24; index++)
        reg_coef[set][index] = 16'h4000;
  endfunction

  function automatic void drive_address(transfer_t transfer, bit live);
    if (live) begin
      ahb_hsel = transfer.ours;
      ahb_htrans = transfer.trans;
      ahb_hwrite = transfer.write;
      ahb_haddr = transfer.addr;
      ahb_hsize = transfer.size;
      ahb_hburst = transfer.burst;
      ahb_hprot = transfer.prot;
    end else begin
      ahb_hsel = random_below(2) == 0;
      ahb_htrans = ahb_hsel ? HTRANS_IDLE : 2'(random_word());
      ahb_hwrite = random_below(2) == 0;
      ahb_haddr = 12'(random_word());
      ahb_hsize = 3'(random_word());
      ahb_hburst = 3'(random_word());
      ahb_hprot = 4'(random_word());
    end
  endfunction

  // A write of 0 to SWAP changes nothing on the DSP side and is the one write that needs no channel.
  function automatic bit needs_channel(transfer_t transfer);
    return transfer.write && !(transfer.addr == ADDR_SWAP && transfer.wdata == 32'd0);
  endfunction

  function automatic string trace_text();
    string text;
    text = "";
    foreach (data_trace[cycle])
      text = {text, $sformatf("(%b, %b) ", data_trace[cycle][1], data_trace[cycle][0])};
    return text.substr(0, text.len() - 2);
  endfunction

  function automatic string early_hint();
    if (data_trace.size() < 2 || ((data_early ^ data_phase.rdata) & data_phase.rmask) != 0)
      return "";
    return " (the expected value was on hrdata one cycle early)";
  endfunction

  function automatic void complete_transfer();
    outcome_t outcome;
    string kind;
    int waits;
    int least;
    longint most;
    int error_waits;
    bit okay_shape;
    bit error_shape;

    waits = 0;
    while (waits < data_trace.size() && data_trace[waits] == 2'b00)
      waits++;
    okay_shape = data_trace.size() == waits + 1 && data_trace[waits] == 2'b10;
    error_shape = data_trace.size() == waits + 2 && data_trace[waits] == 2'b01 && data_trace[waits + 1] == 2'b11;

    outcome.done = 1'b1;
    outcome.cut = 1'b0;
    outcome.error = data_error;
    outcome.rdata = data_seen;
    outcome.waits = waits;
    outcome.address_cycle = data_phase.address_cycle;
    outcome.release_edges = data_phase.release_edges;
    outcome.address_end = data_phase.address_end;
    bus_outcome[data_phase.id % 4096] = outcome;

    if (!data_phase.ours || data_phase.trans == HTRANS_IDLE || data_phase.trans == HTRANS_BUSY)
      return;

    // Response timing
    kind = data_phase.write ? "write" : "read";
    least = (data_phase.min_waits > 1) ? data_phase.min_waits : 1;
    most = channel_sent + CHANNEL_CYCLES - data_start;
    most = (most > 0) ? most + 1 : 1;
    if (most > data_phase.max_waits)
      most = data_phase.max_waits;
    error_waits = data_phase.port_reset ? 0 : 1;

    if (!okay_shape && !error_shape)
      fail($sformatf("%s of %03h shows %s, which is not a legal response sequence", kind, data_phase.addr, trace_text()));
    else if (error_shape && waits != error_waits)
      fail($sformatf("refused %s of %03h waited %0d cycles before ERROR, expected %0d", kind, data_phase.addr, waits, error_waits));
    else if (okay_shape && !needs_channel(data_phase) && waits != 1)
      fail($sformatf("%s of %03h took %0d wait states, expected 1", kind, data_phase.addr, waits));
    else if (okay_shape && needs_channel(data_phase) && waits < least)
      fail($sformatf("write of %03h took %0d wait states, expected at least %0d", data_phase.addr, waits, least));
    else if (okay_shape && needs_channel(data_phase) && waits > most)
      fail($sformatf("write of %03h took %0d wait states, at most %0d allowed (last write sent %0d cycles before it)",
                     data_phase.addr, waits, most, data_start - channel_sent));

    if (!data_phase.write && !data_error && (data_taken != data_trace.size() - 1 || data_trace[data_taken] != 2'b10))
      fail($sformatf("bench: hrdata of %03h taken in data cycle %0d, not the last of %s",
                     data_phase.addr, data_taken, trace_text()));

    if (needs_channel(data_phase) && !data_error) begin
      channel_sent = data_start + waits - 1;
      channel_writes++;
      writes_since_reset++;
      busy_writes += (waits > 1);
      if (waits > most_waits)
        most_waits = waits;
    end

    // Response and read data
    case (data_phase.response)
      RESPONSE_OKAY: begin
        if (data_error)
          fail($sformatf("%s of %03h gave ERROR, expected OKAY", kind, data_phase.addr));
        else if (!data_phase.write && ((data_seen ^ data_phase.rdata) & data_phase.rmask) != 0)
          fail($sformatf("read of %03h returned %08h, expected %08h (mask %08h)%s",
                         data_phase.addr, data_seen, data_phase.rdata, data_phase.rmask, early_hint()));
      end
      RESPONSE_ERROR: begin
        if (!data_error && data_phase.port_reset)
          fail($sformatf("%s of %03h gave OKAY, expected ERROR: its address phase ended at hclk edge %0d after hresetn rose",
                         kind, data_phase.addr, data_phase.release_edges));
        else if (!data_error)
          fail($sformatf("%s of %03h (size %0d, data %08h) gave OKAY, expected ERROR",
                         kind, data_phase.addr, data_phase.size, data_phase.wdata));
      end
      default: begin
        if (!data_error && !data_phase.write && ((data_seen ^ data_phase.rdata) & data_phase.rmask) != 0)
          fail($sformatf("read of %03h returned %08h, expected %08h (mask %08h)%s",
                         data_phase.addr, data_seen, data_phase.rdata, data_phase.rmask, early_hint()));
      end
    endcase

    // While a swap is pending, ACTIVE may flip only together with PENDING clearing.
    if (!data_phase.write && !data_error && data_phase.addr == ADDR_SWAP && data_phase.rmask[1:0] == 2'b00) begin
      if (data_seen[1:0] != {1'b1, reg_active} && !(model_active != reg_active && data_seen[1:0] == {1'b0, model_active}))
        fail($sformatf("SWAP reads %08h during a swap from set %0d (DSP side now %0d)", data_seen, reg_active, model_active));
    end
    if (!data_phase.write && !data_error && (data_phase.addr == ADDR_TAP_UP || data_phase.addr == ADDR_TAP_LO)) begin
      if (!tap_seen(data_seen, data_phase.addr == ADDR_TAP_LO))
        fail($sformatf("read of %03h returned %08h, not a broadcast value of the last 256 clk edges", data_phase.addr, data_seen));
      else if (data_phase.early_check)
        check_early_tap(data_phase.addr, data_seen, data_phase.address_end);
    end

    if (data_phase.write && !data_error)
      apply_write(data_phase);
  endfunction

  // The master follows hreadyout and takes hrdata only in the last data cycle. The responses seen are
  // judged together when the data phase ends.
  function automatic void evaluate_response();
    bit ours_active;
    ours_active = data_live && data_phase.ours && (data_phase.trans == HTRANS_NONSEQ || data_phase.trans == HTRANS_SEQ);

    // A transfer cut by a fabric reset shows hreadyout high from the first edge after the fall,
    // and its second ERROR cycle may still show then.
    if (!ours_active) begin
      if (bus_checking && fall_edges >= 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("register port not addressed but hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      else if (bus_checking && fall_edges == 1 && ahb_hreadyout !== 1'b1)
        fail($sformatf("transfer cut by the fabric reset still shows hreadyout %b after the next hclk edge", ahb_hreadyout));
      bus_ready = (data_live && !data_phase.ours) ? (data_cycles >= data_phase.other_waits) : 1'b1;
    end else if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
      fail($sformatf("transfer to %03h sees hreadyout %b hresp %b", data_phase.addr, ahb_hreadyout, ahb_hresp));
      data_trace.push_back({ahb_hreadyout === 1'b1, ahb_hresp === 1'b1});
      data_error = 1'b1;
      bus_ready = 1'b1;
    end else if (ahb_hreadyout) begin
      data_trace.push_back({1'b1, ahb_hresp});
      data_error = ahb_hresp;
      if (!ahb_hresp) begin
        data_seen = ahb_hrdata;
        data_taken = data_cycles;
        if (!data_phase.write && $isunknown(ahb_hrdata & data_phase.rmask))
          fail($sformatf("read of %03h returned unknown bits %08h", data_phase.addr, ahb_hrdata));
      end
      bus_ready = 1'b1;
    end else begin
      data_trace.push_back({1'b0, ahb_hresp});
      data_early = ahb_hrdata;
      bus_ready = data_cycles >= STALL_CYCLES;
      if (bus_ready)
        fail($sformatf("transfer to %03h stalls the bus", data_phase.addr));
    end
    data_cycles++;
  endfunction

  function automatic void cut_transfer(transfer_t transfer);
    outcome_t outcome;
    outcome.done = 1'b1;
    outcome.cut = 1'b1;
    outcome.error = 1'b0;
    outcome.rdata = '0;
    outcome.waits = 0;
    outcome.address_cycle = transfer.address_cycle;
    outcome.release_edges = transfer.release_edges;
    outcome.address_end = transfer.address_end;
    bus_outcome[transfer.id % 4096] = outcome;
    if (transfer.ours && (transfer.trans == HTRANS_NONSEQ || transfer.trans == HTRANS_SEQ))
      cut_transfers++;
  endfunction

  // The master is reset with the port and issues IDLE from the fall of hresetn. A data phase that
  // ended at the last rising edge, before the master has moved on at the falling one, is judged
  // as usual. Every other transfer in flight is cut, and the reset then clears whatever it wrote.
  function automatic void master_reset(bit edge_pending);
    if (edge_pending && data_live && bus_ready) begin
      complete_transfer();
      data_live = 1'b0;
    end
    if (data_live)
      cut_transfer(data_phase);
    if (address_live)
      cut_transfer(address_phase);
    address_live = 1'b0;
    data_live = 1'b0;
    bus_ready = 1'b1;
    data_trace.delete();
    channel_sent = -CHANNEL_CYCLES;
    writes_since_reset = 0;
    fall_edges = 0;
    master_resets++;
    ahb_hready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    reset_fabric_copies();
  endfunction

  always @(negedge hclk) begin
    bit released;
    longint resets_before;

    // Older tests move hresetn on this edge through hresetn_request.
    bus_cycle++;
    released = 1'b0;
    if (!hresetn_request) begin
      if (hresetn === 1'b1) begin
        hresetn = 1'b0;
        master_reset(1'b1);
      end
      reset_cycles++;
    end else if (reset_cycles > 0) begin
      hresetn = 1'b1;
      hresetn_release = bus_cycle;
      reset_cycles = 0;
      released = 1'b1;
    end

    if (released) begin
      drive_address(address_phase, 1'b0);
      #0.2ns;
      evaluate_response();
    end else if (hresetn !== 1'b1) begin
      ahb_hready = 1'b1;
      ahb_hsel = 1'b0;
      ahb_htrans = HTRANS_IDLE;
      ahb_hwdata = random_word();
      if (bus_checking && ((fall_edges >= 1 && ahb_hreadyout !== 1'b1) || (fall_edges >= 2 && ahb_hresp !== 1'b0)))
        fail($sformatf("register port in reset shows hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end else begin
      resets_before = master_resets;
      if (bus_ready) begin
        if (data_live)
          complete_transfer();
        data_phase = address_phase;
        data_live = address_live;
        data_cycles = 0;
        data_trace.delete();
        data_error = 1'b0;
        data_seen = '0;
        data_early = '0;
        data_taken = -1;
        data_start = bus_cycle;
        if (data_live && data_phase.late_view)
          predict(data_phase);
        if (data_live) begin
          data_phase.port_reset = port_in_reset;
          data_phase.release_edges = edges_after_rise;
          data_phase.address_end = last_hclk_rise;
          if (port_in_reset)
            data_phase.response = RESPONSE_ERROR;
        end
        if (bus_queue.size() > 0) begin
          address_phase = bus_queue.pop_front();
          address_phase.address_cycle = bus_cycle;
          address_live = 1'b1;
        end else begin
          address_live = 1'b0;
        end
        drive_address(address_phase, address_live);
        ahb_hwdata = (data_live && data_phase.write) ? data_phase.wdata : random_word();
      end

      // A fabric reset in the next 0.2 ns has already cut the transfers and set the bus idle
      #0.2ns;
      if (master_resets == resets_before) begin
        evaluate_response();
        ahb_hready = bus_ready;
      end
    end
  end

  // REGISTER PORT TASKS
  function automatic transfer_t make_transfer(bit write, logic [11:0] addr, logic [31:0] wdata);
    transfer_t transfer;
    transfer.ours = 1'b1;
    transfer.trans = HTRANS_NONSEQ;
    transfer.write = write;
    transfer.addr = addr;
    transfer.size = 3'd2;
    transfer.wdata = wdata;
    transfer.burst = 3'(random_word());
    transfer.prot = 4'(random_word());
    transfer.min_waits = 1;
    transfer.max_waits = CHANNEL_CYCLES + 1;
    transfer.other_waits = 0;
    transfer.id = 0;
    transfer.address_cycle = -1;
    transfer.port_reset = 1'b0;
    transfer.release_edges = -1;
    transfer.address_end = 0;
    predict(transfer);
    transfer.late_view = !write;
    transfer.early_check = 1'b0;
    return transfer;
  endfunction

  function automatic int bus_push(transfer_t transfer);
    transfer.id = bus_issued;
    bus_outcome[bus_issued % 4096].done = 1'b0;
    bus_issued++;
    bus_queue.push_back(transfer);
    return transfer.id;
  endfunction

  task automatic bus_wait(int id, output outcome_t outcome);
    while (!bus_outcome[id % 4096].done)
      @(posedge hclk);
    outcome = bus_outcome[id % 4096];
  endtask

  // Returns at the hclk edge that ends the data phase of the transfer.
  task automatic bus_wait_data_end(int id);
    do
      @(posedge hclk);
    while (!(data_live && data_phase.id == id && bus_ready));
    if (data_error)
      fail($sformatf("write of %03h refused", data_phase.addr));
  endtask

  // Returns at the hclk edge that ends the first data cycle, where a write that finds the channel free is sent.
  task automatic bus_wait_first_cycle(int id);
    do
      @(posedge hclk);
    while (!(data_live && data_phase.id == id && data_cycles == 1));
    if (data_trace[0] != 2'b00)
      fail($sformatf("write of %03h shows %s in its first data cycle", data_phase.addr, trace_text()));
  endtask

  function automatic void check_first_cycle(outcome_t outcome, longint release_cycle, string what);
    if (outcome.address_cycle != release_cycle + 1)
      fail($sformatf("%s: address phase in hclk cycle %0d, not in the first cycle after the release in cycle %0d",
                     what, outcome.address_cycle, release_cycle));
  endfunction

  task automatic bus_run(transfer_t transfer, output outcome_t outcome);
    int id;
    id = bus_push(transfer);
    bus_wait(id, outcome);
  endtask

  task automatic bus_write(logic [11:0] addr, logic [31:0] wdata);
    outcome_t outcome;
    bus_run(make_transfer(1'b1, addr, wdata), outcome);
  endtask

  task automatic bus_write_expect(logic [11:0] addr, logic [31:0] wdata, response_t response);
    transfer_t transfer;
    outcome_t outcome;
    transfer = make_transfer(1'b1, addr, wdata);
    if (transfer.response != response)
      fail($sformatf("bench: write of %03h predicted %s, the test expects %s", addr, transfer.response.name(), response.name()));
    bus_run(transfer, outcome);
  endtask

  task automatic bus_read(logic [11:0] addr, output logic [31:0] rdata);
    outcome_t outcome;
    bus_run(make_transfer(1'b0, addr, 32'(random_word())), outcome);
    rdata = outcome.rdata;
  endtask

  task automatic bus_read_masked(logic [11:0] addr, logic [31:0] value, logic [31:0] mask, output logic [31:0] rdata);
    transfer_t transfer;
    outcome_t outcome;
    transfer = make_transfer(1'b0, addr, 32'(random_word()));
    transfer.late_view = 1'b0;
    transfer.rdata = value;
    transfer.rmask = mask;
    bus_run(transfer, outcome);
    rdata = outcome.rdata;
  endtask

  task automatic bus_read_check(logic [11:0] addr, logic [31:0] value, logic [31:0] mask);
    logic [31:0] rdata;
    bus_read_masked(addr, value, mask, rdata);
  endtask

  task automatic hclk_wait(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic clk_wait(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Status reads give ERROR until the first snapshot after a DSP reset, so they are polled.
  task automatic read_status(logic [11:0] addr, output logic [31:0] rdata, output bit okay);
    transfer_t transfer;
    outcome_t outcome;
    transfer = make_transfer(1'b0, addr, 32'(random_word()));
    bus_run(transfer, outcome);
    okay = !outcome.error;
    rdata = outcome.rdata;
    if (okay && dsp_view == DSP_UNKNOWN)
      dsp_view = DSP_READY;
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] rdata;
    bit okay;
    for (int attempt = 0; attempt < 400; attempt++) begin
      read_status(ADDR_STATUS, rdata, okay);
      if (okay && (rdata & mask) == value)
        return;
      if (reg_pending) begin
        outcome_t outcome;
        bus_run(make_transfer(1'b0, ADDR_SWAP, 32'd0), outcome);
      end
      hclk_wait(4);
    end
    fail($sformatf("STATUS never showed %s (last %08h)", what, rdata));
  endtask

  task automatic check_status(logic [31:0] mask, logic [31:0] value, string what);
    transfer_t transfer;
    outcome_t outcome;
    transfer = make_transfer(1'b0, ADDR_STATUS, 32'(random_word()));
    transfer.late_view = 1'b0;
    transfer.rdata = value;
    transfer.rmask = mask;
    bus_run(transfer, outcome);
    if (outcome.error)
      fail($sformatf("STATUS read for %s gave ERROR", what));
  endtask

  // Bursts of back-to-back tap reads while a live tone moves the taps, with random gaps so that the
  // reads sample at every phase of the snapshot handshake.
  task automatic poll_taps(int bursts);
    transfer_t transfer;
    outcome_t outcome;
    int last_id;

    for (int burst = 0; burst < bursts; burst++) begin
      for (int index = 0; index < 4; index++) begin
        transfer = make_transfer(1'b0, (index % 2 == 1) ? ADDR_TAP_LO : ADDR_TAP_UP, 32'(random_word()));
        transfer.early_check = 1'b1;
        last_id = bus_push(transfer);
      end
      bus_wait(last_id, outcome);
      hclk_wait(random_below(4));
    end
  endtask

  // A tone applied just before reaches the broadcast register 10 edges later, so that wait comes first.
  task automatic check_taps();
    clk_wait(16);
    for (int cycle = 0; cycle < 2000 && edge_count - taps_changed <= STATUS_LAG; cycle++)
      @(negedge clk);
    if (edge_count - taps_changed <= STATUS_LAG)
      fail("taps never settled for a TAP_UP and TAP_LO check");
    bus_read_check(ADDR_TAP_UP, pack_tap(broadcast_tap[0], broadcast_tap[1]), '1);
    bus_read_check(ADDR_TAP_LO, pack_tap(broadcast_tap[2], broadcast_tap[3]), '1);
  endtask

  // CONFIGURATION SEQUENCES
  function automatic logic [11:0] coef_addr(int set, int index);
    return ADDR_COEF + 12'(128 * set + 4 * index);
  endfunction

  function automatic logic [15:0] random_coef(int limit);
    int re;
    int im;
    if (limit > 127)
      return 16'(random_word());
    re = random_below(2 * limit + 1) - limit;
    im = random_below(2 * limit + 1) - limit;
    return {8'(re), 8'(im)};
  endfunction

  task automatic quiet();
    traffic_mode = TRAFFIC_OFF;
    tone_mode = TONE_OFF;
    clk_wait(24);
  endtask

  // Configuration reaches the DSP copies through the write channel at no fixed edge, so the
  // reference takes it over only after traffic and tone have been quiet long enough.
  task automatic settle();
    hclk_wait(4);
    clk_wait(80);
    if (model_depth != int'(reg_depth))
      fill = 0;
    model_depth = int'(reg_depth);
    model_base = int'(reg_base);
    model_inv_ft = reg_inv_ft;
    model_mu = int'(reg_smooth);
    model_thresh = longint'(reg_thresh);
    model_est_en = reg_ctrl[0];
    model_tap_en = reg_ctrl[1];
    for (int set = 0; set < 2; set++)
      for (int index = 0; index < 24; index++)
        model_coef[set][index] = reg_coef[set][index];
  endtask

  task automatic configure(int depth, int base, logic [15:0] inv_ft, int mu, logic [23:0] thresh, logic [1:0] ctrl);
    quiet();
    bus_write(ADDR_DEPTH, depth);
    bus_write(ADDR_BIN_BASE, base);
    bus_write(ADDR_INV_FT, {16'd0, inv_ft});
    bus_write(ADDR_SMOOTH, mu);
    bus_write(ADDR_THRESH, {8'd0, thresh});
    bus_write(ADDR_CTRL, {30'd0, ctrl});
    settle();
  endtask

  // Both candidate results are kept from the write on, until it has surely reached every partition.
  task automatic change_factors(logic [11:0] addr, logic [31:0] value);
    next_base = (addr == ADDR_BIN_BASE) ? int'(value) : model_base;
    next_inv_ft = (addr == ADDR_INV_FT) ? value[15:0] : model_inv_ft;
    switch_block = -1;
    factor_change = 1'b1;
    bus_write(addr, value);
    hclk_wait(4);
    clk_wait(80);
    model_base = next_base;
    model_inv_ft = next_inv_ft;
    factor_change = 1'b0;
    clk_wait(STAGES + 2);
    if (switch_block < 0)
      fail($sformatf("no output block shows the write of %08h to %03h", value, addr));
    else
      $display("factors: write of %08h to %03h in traffic, first block wholly on the new factors %0d", value, addr, switch_block);
  endtask

  task automatic read_coefficients();
    for (int set = 0; set < 2; set++)
      for (int index = 0; index < 24; index++)
        bus_read_check(coef_addr(set, index), {16'd0, reg_coef[set][index]}, '1);
  endtask

  task automatic load_set(int set, int limit);
    for (int index = 0; index < 24; index++)
      bus_write(coef_addr(set, index), {16'd0, random_coef(limit)});
    read_coefficients();
  endtask

  // Every coefficient write ahead of an arm has landed once STATUS shows the arm.
  function automatic void take_coefficients();
    for (int set = 0; set < 2; set++)
      for (int index = 0; index < 24; index++)
        model_coef[set][index] = reg_coef[set][index];
  endfunction

  task automatic arm_swap();
    arm_outstanding = 1'b1;
    bus_write_expect(ADDR_SWAP, 32'd1, RESPONSE_OKAY);
    bus_read_check(ADDR_SWAP, {30'd0, 1'b1, reg_active}, '1);
    wait_status(32'h0001_0000, 32'h0001_0000, "the swap armed");
    model_armed = 1'b1;
    take_coefficients();
  endtask

  task automatic execute_swap();
    bit previous_set;
    traffic_t restore;
    previous_set = model_active;
    restore = traffic_mode;
    if (traffic_mode == TRAFFIC_OFF)
      traffic_mode = TRAFFIC_STREAM;
    swap_request = 1'b1;
    while (model_active == previous_set)
      @(negedge clk);
    traffic_mode = restore;
    arm_outstanding = 1'b0;
  endtask

  task automatic wait_swap_reported();
    logic [31:0] rdata;
    for (int attempt = 0; attempt < 200; attempt++) begin
      bus_read_masked(ADDR_SWAP, 32'd0, 32'hFFFF_FFFC, rdata);
      if (!rdata[1]) begin
        if (rdata[0] != model_active)
          fail($sformatf("SWAP.ACTIVE reads %0d after the swap, expected %0d", rdata[0], model_active));
        reg_active = model_active;
        reg_pending = 1'b0;
        return;
      end
      hclk_wait(4);
    end
    fail("SWAP.PENDING never cleared");
  endtask

  task automatic swap_sets();
    arm_swap();
    execute_swap();
    wait_swap_reported();
  endtask

  // Random coefficient sets
  task automatic random_coefficients(int limit);
    load_set(1, limit);
    swap_sets();
    load_set(0, limit);
    hclk_wait(40);
    take_coefficients();
  endtask

  task automatic parity_check_counts();
    logic [31:0] nonzero;
    parity_quiet = 1'b1;
    nonzero = '0;
    for (int part = 0; part < PARTS; part++) begin
      bus_read_check(ADDR_PAR_COUNT + 12'(4 * part), parity_expected[part], '1);
      nonzero[8 + part] = parity_expected[part] != 0;
    end
    check_status(32'h0000_FF00, nonzero, "parity flags");
  endtask

  // RESETS
  // A read that needs the DSP domain and whose address phase ends within three hclk cycles of
  // the fall of rst_n may end either way. From the next edge on it must end in ERROR.
  task automatic dsp_reset_window(int count, realtime fall);
    do
      @(posedge hclk);
    while ($realtime - fall <= 6ns);
    if (dsp_resets == count && rst_n === 1'b0)
      dsp_view = DSP_RESET;
  endtask

  task automatic dsp_reset_start();
    int count;
    realtime fall;
    @(negedge clk);
    rst_n = 1'b0;
    dsp_resets++;
    parity_quiet = 1'b0;
    dsp_view = DSP_UNKNOWN;
    count = dsp_resets;
    fall = $realtime;
    fork
      dsp_reset_window(count, fall);
    join_none
  endtask

  task automatic dsp_reset_end();
    @(negedge clk);
    rst_n = 1'b1;
    rst_n_release = bus_cycle;
    dsp_view = DSP_UNKNOWN;
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    hresetn_request = 1'b0;
    clk_wait(20);
    hresetn_request = 1'b1;
    bus_checking = 1'b1;
    hclk_wait(2);
    dsp_reset_end();
    checking = 1'b1;
    wait_status(32'h0000_0000, 32'h0000_0000, "a snapshot after reset");
  endtask

  // With H near (1, 1) or (2, 2), or their conjugates, y = H * v cancels the clipped part against
  // the other, so a sum two codes off its rail changes the output. The codes are odd, because
  // these taps leave every unclipped sum on one residue modulo 4, which an even H cannot round apart.
  task automatic rail_sums(string test);
    logic [15:0] rail_coefs [4];
    int shown_bins;

    rail_coefs = '{16'h4141, 16'h7F7F, 16'h41BF, 16'h7F81};
    configure(17, 10, 16'h7FFF, 0, 24'h000001, 2'b11);
    for (int index = 0; index < BLOCK_BINS; index++)
      bus_write(coef_addr(int'(!model_active), index), {16'd0, rail_coefs[index % 4]});
    swap_sets();
    held_tone = {24'hC00_000, 24'hC00_000, 24'h400_000};
    tone_mode = TONE_HOLD;
    traffic_mode = TRAFFIC_STREAM;
    clk_wait(40);
    for (int bin = 0; bin < BLOCK_BINS; bin++)
      rail_shown[bin] = '0;
    rail_data = 1'b1;
    clk_wait(200);
    rail_data = 1'b0;
    traffic_mode = TRAFFIC_OFF;
    clk_wait(30);
    shown_bins = 0;
    for (int bin = 0; bin < BLOCK_BINS; bin++)
      shown_bins += (rail_shown[bin] == 4'hF);
    if (shown_bins != BLOCK_BINS)
      fail($sformatf("a sum moved off its rail reaches the output in all four directions in only %0d of 24 bins", shown_bins));
    $display("%s: sums at both rails, in both parts, reach the output through H in %0d of 24 bins", test, shown_bins);
  endtask

  // PARTITION CORNERS
  task automatic corner_parity();
    traffic_mode = TRAFFIC_STREAM;
    tone_mode = TONE_LIVE;
    clk_wait(60);
    parity_write(ADDR_PAR_INJECT, 8'hFF);
    clk_wait(60);
    hclk_wait(20);
    parity_check_counts();

    traffic_mode = TRAFFIC_RANDOM_GAPS;
    gap_percent = 30;
    parity_write(ADDR_PAR_INJECT, 8'h01);
    clk_wait(30);
    parity_write(ADDR_PAR_INJECT, 8'h81);
    clk_wait(80);
    hclk_wait(20);
    parity_check_counts();

    parity_write(ADDR_PAR_CLEAR, 8'h7F);
    hclk_wait(30);
    parity_check_counts();
    parity_write(ADDR_PAR_CLEAR, 8'hFF);
    hclk_wait(30);
    parity_check_counts();
  endtask

  // Base 69 puts bins 68 to 72 around partition 0, so its factors reach both rails at full INV_FT.
  // Sidebands 1/128 of the tone keep the taps off their own rails, where a wrong factor shows.
  task automatic corner_factors();
    configure(32, 69, 16'h7FFF, 0, 24'h000001, 2'b11);
    held_tone = {24'h008_004, 24'hFF8_FFC, 24'h400_000};
    tone_mode = TONE_HOLD;
    traffic_mode = TRAFFIC_STREAM;
    clk_wait(100);
    change_factors(ADDR_INV_FT, 32'h0000_8001);
    clk_wait(60);

    held_tone = {24'hFC0_020, 24'h040_FE0, 24'h400_000};
    change_factors(ADDR_INV_FT, 32'h0000_0C05);
    clk_wait(60);
    change_factors(ADDR_BIN_BASE, 32'd141);
    clk_wait(60);
    change_factors(ADDR_INV_FT, 32'h0000_F3FB);
    clk_wait(60);
    traffic_mode = TRAFFIC_OFF;
    tone_mode = TONE_OFF;
    clk_wait(30);
  endtask

  // A depth change must restart the fill even when the old count already reaches the new depth.
  task automatic corner_fill();
    configure(40, 17, 16'h0300, 2, 24'h000800, 2'b11);
    traffic_mode = TRAFFIC_STREAM;
    tone_mode = TONE_LIVE;
    clk_wait(100);
    configure(16, 17, 16'h0300, 2, 24'h000800, 2'b11);
    traffic_mode = TRAFFIC_STREAM;
    tone_mode = TONE_LIVE;
    clk_wait(60);

    configure(40, 17, 16'h0300, 2, 24'h000800, 2'b11);
    traffic_mode = TRAFFIC_STREAM;
    clk_wait(30);
    quiet();
    configure(fill, 17, 16'h0300, 2, 24'h000800, 2'b11);
    traffic_mode = TRAFFIC_RANDOM_GAPS;
    gap_percent = 30;
    tone_mode = TONE_LIVE;
    clk_wait(120);

    // Snapshots taken while D = 128 refills must show no partition filled.
    configure(128, 17, 16'h0300, 2, 24'h000800, 2'b11);
    traffic_mode = TRAFFIC_STREAM;
    clk_wait(40);
    check_status(32'h0000_00FF, 32'h0000_0000, "no partition filled while refilling");
    clk_wait(10);
    check_status(32'h0000_00FF, 32'h0000_0000, "no partition filled while refilling");
    clk_wait(200);
    check_status(32'h0000_00FF, 32'h0000_00FF, "all partitions filled at D=128");
    traffic_mode = TRAFFIC_OFF;
    tone_mode = TONE_OFF;
    clk_wait(30);
  endtask

  // Resets short enough to leave blocks in the output pipeline if it were not cleared.
  task automatic corner_resets();
    configure(16, 17, 16'h0300, 2, 24'h000800, 2'b11);
    traffic_mode = TRAFFIC_STREAM;
    tone_mode = TONE_LIVE;
    clk_wait(60);
    tone_mode = TONE_OFF;
    clk_wait(30);
    dsp_reset_start();
    dsp_reset_end();
    for (int part = 0; part < PARTS; part++)
      parity_expected[part] = 0;
    clk_wait(9);

    // Second pulse with the buffer partly refilled
    dsp_reset_start();
    clk_wait(1);
    dsp_reset_end();
    traffic_mode = TRAFFIC_RANDOM_GAPS;
    gap_percent = 25;
    clk_wait(80);
    wait_status(32'h0000_0000, 32'h0000_0000, "a snapshot after the DSP reset");
    parity_check_counts();
    tone_mode = TONE_LIVE;
    traffic_mode = TRAFFIC_STREAM;
    clk_wait(60);

    // Fabric reset at D = 16, so that no depth change clears the fill instead
    fabric_reset_pulse(20);
    fabric_reset_end();
    settle();
    fabric_hold = 1'b0;
    wait_status(32'h0000_0000, 32'h0000_0000, "a snapshot after the fabric reset");
    parity_check_counts();
    traffic_mode = TRAFFIC_STREAM;
    clk_wait(12);
    traffic_mode = TRAFFIC_OFF;
    clk_wait(20);
    fabric_reset_pulse(12);
    fabric_reset_end();
    settle();
    fabric_hold = 1'b0;
    traffic_mode = TRAFFIC_SINGLE_GAPS;
    gap_period = 4;
    tone_mode = TONE_LIVE;
    clk_wait(80);
    traffic_mode = TRAFFIC_OFF;
    tone_mode = TONE_OFF;
    clk_wait(30);
  endtask

  // TESTS
  task automatic test_workload();
    configure(32, 17, 16'h0300, 2, 24'h000800, 2'b11);
    random_coefficients(48);
    swap_noise = 1'b1;
    traffic_mode = TRAFFIC_STREAM;
    tone_mode = TONE_LIVE;
    clk_wait(60);
    measure_throughput = 1'b1;
    for (int round = 0; round < 4; round++) begin
      clk_wait(300);
      bus_read_check(ADDR_TAP_UP, 32'd0, 32'd0);
      bus_read_check(ADDR_TAP_LO, 32'd0, 32'd0);
      check_status(32'h0001_FFFF, 32'h0000_00FF, "all partitions filled, no parity flag, no arm");
      load_set(int'(!model_active), 48);
      swap_sets();
    end
    change_factors(ADDR_INV_FT, 32'h0000_0B00);
    change_factors(ADDR_INV_FT, 32'h0000_0180);
    clk_wait(200);
    traffic_mode = TRAFFIC_OFF;
    clk_wait(30);
    measure_throughput = 1'b0;
    if (valid_edges == 0)
      fail("no output block during the workload");
    else
      $display("FIGURE bins_per_cycle %0.2f", 24.0 * real'(valid_edges) / real'(last_valid_edge - first_valid_edge + 1));
    $display("workload: %0d output blocks over %0d edges, 4 coefficient swaps", valid_edges, last_valid_edge - first_valid_edge + 1);
    $display("FIGURE workload_end_ns %0d", $time);

    // Partition corners
    corner_parity();
    corner_factors();
    rail_sums("workload");
    corner_fill();
    corner_resets();
    $display("workload: parity in every partition, factors at both rails, sums at both rails, depth changes and short resets checked");
  endtask

  task automatic test_tone();
    logic [71:0] first_tone;
    logic [71:0] second_tone;
    logic [23:0] corner_tones [12];
    logic [23:0] small_tones [6];
    logic [23:0] small_sides [5];

    configure(16, 10, 16'h1000, 0, 24'h000100, 2'b11);
    constant_block = random_block();
    first_tone = {24'h0C0_040, 24'hF80_0A0, 24'h400_100};
    second_tone = {24'hE00_0C0, 24'h100_F60, 24'h400_100};
    held_tone = first_tone;
    tone_mode = TONE_HOLD;
    traffic_mode = TRAFFIC_CONSTANT;
    clk_wait(80);
    check_taps();

    @(negedge clk);
    held_tone = second_tone;
    step_pending = 1'b1;
    clk_wait(40);
    if (step_seen_edge < 0)
      fail("no output changed after the tone step");
    else
      $display("FIGURE tap_latency_cycles %0d", step_seen_edge - step_edge - 6);
    check_taps();

    for (int mu = 1; mu < 8; mu++) begin
      configure(16, 10 + 17 * mu, 16'(16'h0400 * mu), mu, 24'(32'h10 << (2 * mu)), 2'b11);
      tone_exponent_min = mu % 3;
      tone_side_drop = mu % 4;
      tone_mode = TONE_LIVE;
      traffic_mode = TRAFFIC_RANDOM_GAPS;
      gap_percent = 10;
      clk_wait(160);
      tone_mode = TONE_OFF;
      clk_wait(20);
      check_taps();
    end

    configure(16, 50, 16'h7FFF, 0, 24'h000001, 2'b11);
    held_tone = {24'h7FF_7FF, 24'h800_800, 24'h001_000};
    tone_mode = TONE_HOLD;
    traffic_mode = TRAFFIC_STREAM;
    clk_wait(60);
    check_taps();
    held_tone = {24'h000_000, 24'h000_000, 24'h000_000};
    clk_wait(40);
    check_taps();

    // Normalization corners
    configure(16, 33, 16'h0C00, 0, 24'h000000, 2'b11);
    corner_tones = '{24'h001_000, 24'h000_001, 24'hFFF_000, 24'h7FF_7FF, 24'h800_800, 24'h800_000,
                     24'h010_000, 24'h040_000, 24'h100_000, 24'h400_000, 24'h7FF_000, 24'h000_000};
    small_tones = '{24'h002_001, 24'h001_002, 24'h003_001, 24'h002_002, 24'h004_003, 24'h008_005};
    small_sides = '{24'h001_000, 24'h000_001, 24'hFFF_001, 24'h001_FFF, 24'hFFF_000};
    tone_mode = TONE_HOLD;
    traffic_mode = TRAFFIC_STREAM;
    foreach (corner_tones[index]) begin
      held_tone = {random_tone_bin(1 + index % 11), random_tone_bin(1 + index % 11), corner_tones[index]};
      clk_wait(16);
    end
    clk_wait(20);
    check_taps();

    // Tones of a few LSBs leave 0 to 3 bits for the final rounding shift.
    for (int index = 0; index < 12; index++) begin
      held_tone = {small_sides[index % 5], small_sides[(index + 2) % 5], small_tones[index % 6]};
      check_taps();
    end

    // |T|^2 = 257 meets THRESH = 257 and updates, 256 falls short and holds.
    configure(16, 40, 16'h0A00, 0, 24'd257, 2'b11);
    tone_mode = TONE_HOLD;
    traffic_mode = TRAFFIC_STREAM;
    held_tone = {24'h003_FFD, 24'h002_004, 24'h010_001};
    clk_wait(30);
    check_taps();
    held_tone = {24'hFF9_005, 24'h006_FFA, 24'h010_000};
    clk_wait(30);
    check_taps();
    held_tone = {24'h001_001, 24'hFFE_003, 24'h001_010};
    clk_wait(30);
    check_taps();

    configure(16, 50, 16'h0800, 1, 24'h000400, 2'b10);
    held_tone = {24'h020_010, 24'h010_FF0, 24'h01F_008};
    tone_mode = TONE_HOLD;
    traffic_mode = TRAFFIC_STREAM;
    clk_wait(40);
    check_taps();
    configure(16, 50, 16'h0800, 1, 24'h000400, 2'b01);
    tone_mode = TONE_LIVE;
    traffic_mode = TRAFFIC_STREAM;
    clk_wait(60);
    tone_mode = TONE_OFF;
    clk_wait(20);
    check_taps();
    quiet();
    $display("tone: step seen at edge %0d after launch edge %0d", step_seen_edge, step_edge);
  endtask

  task automatic test_latency();
    int depth;
    depth = depth_option;
    configure(depth, 60, 16'h0200, 1, 24'h000200, 2'b11);
    random_coefficients(48);
    tone_mode = TONE_LIVE;
    swap_noise = 1'b1;

    traffic_mode = TRAFFIC_STREAM;
    clk_wait(2 * depth + 100);
    traffic_mode = TRAFFIC_SINGLE_GAPS;
    gap_period = 3;
    clk_wait(2 * depth + 60);
    gap_period = 7;
    clk_wait(2 * depth + 60);
    traffic_mode = TRAFFIC_RANDOM_GAPS;
    gap_percent = 35;
    clk_wait(3 * depth + 100);
    traffic_mode = TRAFFIC_OFF;
    clk_wait(40);
    for (int part = 0; part < PARTS; part++)
      $display("latency D=%0d partition %0d: %0d blocks at 11 edges, %0d at 9, %0d at 10, %0d at 12, %0d at 13",
               depth, part, latency_offsets[part][2], latency_offsets[part][0], latency_offsets[part][1],
               latency_offsets[part][3], latency_offsets[part][4]);
  endtask

  task automatic test_swap();
    transfer_t transfer;
    outcome_t outcome;
    int last_id;
    longint first_swap;

    configure(20, 3, 16'h0400, 2, 24'h000400, 2'b11);
    traffic_mode = TRAFFIC_STREAM;
    tone_mode = TONE_LIVE;
    swap_noise = 1'b1;
    clk_wait(40);

    load_set(1, 48);
    bus_write_expect(coef_addr(0, 5), 32'h0000_1234, RESPONSE_ERROR);
    bus_read_check(coef_addr(0, 5), 32'h0000_4000, '1);

    // Writes right behind the arm are refused at once, although the arm still holds the channel.
    arm_outstanding = 1'b1;
    transfer = make_transfer(1'b1, ADDR_SWAP, 32'd1);
    transfer.max_waits = 1;
    void'(bus_push(transfer));
    transfer = make_transfer(1'b1, coef_addr(1, 6), 32'h0000_0101);
    transfer.trans = HTRANS_SEQ;
    transfer.response = RESPONSE_ERROR;
    void'(bus_push(transfer));
    transfer = make_transfer(1'b1, ADDR_SWAP, 32'd1);
    transfer.trans = HTRANS_SEQ;
    transfer.response = RESPONSE_ERROR;
    last_id = bus_push(transfer);
    bus_wait(last_id, outcome);
    bus_read_check(ADDR_SWAP, 32'h0000_0002, '1);
    bus_write_expect(coef_addr(1, 7), 32'h0000_0101, RESPONSE_ERROR);
    bus_write_expect(coef_addr(0, 7), 32'h0000_0101, RESPONSE_ERROR);
    bus_write_expect(ADDR_SWAP, 32'd1, RESPONSE_ERROR);
    read_coefficients();
    wait_status(32'h0001_0000, 32'h0001_0000, "the swap armed");
    model_armed = 1'b1;
    take_coefficients();

    traffic_mode = TRAFFIC_RANDOM_GAPS;
    gap_percent = 40;
    clk_wait(30);
    execute_swap();
    first_swap = swap_edge;
    clk_wait(30);
    wait_swap_reported();
    check_status(32'h0001_0000, 32'h0000_0000, "the swap done");
    bus_write_expect(coef_addr(1, 2), 32'h0000_0202, RESPONSE_ERROR);
    load_set(0, 48);
    clk_wait(60);

    traffic_mode = TRAFFIC_STREAM;
    swap_sets();
    clk_wait(40);
    bus_write(ADDR_SWAP, 32'd0);
    bus_read_check(ADDR_SWAP, {30'd0, 1'b0, model_active}, '1);
    swap_noise = 1'b1;
    clk_wait(80);
    change_factors(ADDR_BIN_BASE, 32'd97);
    change_factors(ADDR_BIN_BASE, 32'd140);
    traffic_mode = TRAFFIC_OFF;
    clk_wait(30);
    $display("swap: first executed on the block accepted at edge %0d, second at edge %0d", first_swap, swap_edge);
  endtask

  // STATUS reads back to back across the fall of rst_n
  task automatic dsp_reset_in_reads();
    int ids [8];
    outcome_t outcome;
    realtime fall;
    string text;
    for (int index = 0; index < 8; index++)
      ids[index] = bus_push(make_transfer(1'b0, ADDR_STATUS, 32'(random_word())));
    clk_wait(2 + random_below(6));
    dsp_reset_start();
    fall = $realtime;
    text = "";
    for (int index = 0; index < 8; index++) begin
      bus_wait(ids[index], outcome);
      text = {text, $sformatf(" %0.1f%s", (outcome.address_end - fall) / 1ns, outcome.error ? "E" : "")};
    end
    $display("dsp reset: STATUS address phases at%s ns from the fall of rst_n (E for ERROR)", text);
  endtask

  task automatic test_dsp_reset();
    transfer_t transfer;
    int status_id;
    int read_id;
    int write_id;
    outcome_t outcome;

    configure(24, 5, 16'h0800, 2, 24'h000100, 2'b11);
    random_coefficients(48);
    traffic_mode = TRAFFIC_STREAM;
    tone_mode = TONE_LIVE;
    clk_wait(120);
    parity_write(ADDR_PAR_INJECT, 8'h08);
    clk_wait(80);
    hclk_wait(20);
    parity_check_counts();

    tone_mode = TONE_OFF;
    clk_wait(30);
    dsp_reset_in_reads();
    clk_wait(6);
    hclk_wait(6);
    dsp_view = DSP_RESET;
    bus_read_check(ADDR_STATUS, 32'd0, 32'd0);
    bus_read_check(ADDR_PAR_COUNT + 12, 32'd0, 32'd0);
    bus_read_check(ADDR_DEPTH, 32'd24, '1);
    bus_read_check(coef_addr(1, 4), {16'd0, reg_coef[1][4]}, '1);
    bus_write(ADDR_INV_FT, 32'h0000_0A00);
    clk_wait(40);
    model_inv_ft = reg_inv_ft;
    for (int part = 0; part < PARTS; part++)
      parity_expected[part] = 0;

    // First fabric cycles after release
    dsp_reset_end();
    transfer = make_transfer(1'b0, ADDR_STATUS, 32'd0);
    transfer.late_view = 1'b0;
    transfer.response = RESPONSE_ERROR;
    status_id = bus_push(transfer);
    transfer = make_transfer(1'b1, coef_addr(int'(!reg_active), 9), 32'h0000_3C0C);
    void'(bus_push(transfer));
    transfer = make_transfer(1'b1, ADDR_SWAP, 32'd1);
    transfer.trans = HTRANS_SEQ;
    transfer.min_waits = 2;
    arm_outstanding = 1'b1;
    void'(bus_push(transfer));
    transfer = make_transfer(1'b0, ADDR_DEPTH, 32'd0);
    read_id = bus_push(transfer);
    bus_wait(status_id, outcome);
    check_first_cycle(outcome, rst_n_release, "STATUS read after rst_n rose");
    bus_wait(read_id, outcome);
    $display("dsp reset: rst_n first sampled high at edge %0d (r1), first block accepted at edge %0d",
             release_edge, first_accept_edge);
    bus_read_check(ADDR_SWAP, {30'd0, 1'b1, reg_active}, '1);
    wait_status(32'h0001_0000, 32'h0001_0000, "the swap armed after the DSP reset");
    model_armed = 1'b1;
    take_coefficients();
    clk_wait(60);
    parity_check_counts();
    check_status(32'h0000_00FF, 32'h0000_00FF, "all partitions filled");

    execute_swap();
    wait_swap_reported();
    tone_mode = TONE_LIVE;
    clk_wait(150);

    // Arm kept through a DSP reset
    load_set(int'(!reg_active), 48);
    arm_swap();
    tone_mode = TONE_OFF;
    clk_wait(30);
    dsp_reset_start();
    clk_wait(16);
    dsp_reset_end();
    wait_status(32'h0001_0000, 32'h0001_0000, "the arm kept through the DSP reset");
    execute_swap();
    wait_swap_reported();
    tone_mode = TONE_LIVE;
    clk_wait(100);

    // Depth write still crossing when rst_n falls
    traffic_mode = TRAFFIC_OFF;
    tone_mode = TONE_OFF;
    clk_wait(30);
    write_id = bus_push(make_transfer(1'b1, ADDR_DEPTH, 32'd40));
    bus_wait_first_cycle(write_id);
    clk_wait(1);
    dsp_reset_start();
    clk_wait(16);
    bus_wait(write_id, outcome);
    model_depth = 40;
    bus_read_check(ADDR_DEPTH, 32'd40, '1);
    dsp_reset_end();
    traffic_mode = TRAFFIC_STREAM;
    clk_wait(8);
    tone_mode = TONE_LIVE;
    clk_wait(150);
    check_status(32'h0000_00FF, 32'h0000_00FF, "all partitions filled at D=40");

    // Arm still crossing when rst_n falls
    load_set(int'(!reg_active), 48);
    tone_mode = TONE_OFF;
    clk_wait(30);
    arm_outstanding = 1'b1;
    write_id = bus_push(make_transfer(1'b1, ADDR_SWAP, 32'd1));
    bus_wait_first_cycle(write_id);
    clk_wait(1);
    dsp_reset_start();
    clk_wait(16);
    bus_wait(write_id, outcome);
    bus_read_check(ADDR_SWAP, {30'd0, 1'b1, reg_active}, '1);
    dsp_reset_end();
    wait_status(32'h0001_0000, 32'h0001_0000, "the arm that was crossing at the DSP reset");
    model_armed = 1'b1;
    take_coefficients();
    execute_swap();
    wait_swap_reported();
    tone_mode = TONE_LIVE;
    clk_wait(100);
    traffic_mode = TRAFFIC_OFF;
    clk_wait(30);
    $display("dsp reset: arm written after release, arm kept through a reset, and a DEPTH write and an arm crossing at a reset took effect, last swap at edge %0d",
             swap_edge);
  endtask

  task automatic fabric_reset_pulse(int cycles);
    tone_mode = TONE_OFF;
    clk_wait(20);
    @(negedge hclk);
    fabric_reset_begin();
    hclk_wait(cycles);
  endtask

  // The write completes on the bus, and hresetn falls on the next hclk falling edge, while the write
  // is still in the channel.
  task automatic fabric_reset_in_write(logic [11:0] addr, logic [31:0] value, int cycles);
    int write_id;
    tone_mode = TONE_OFF;
    clk_wait(20);
    write_id = bus_push(make_transfer(1'b1, addr, value));
    bus_wait_data_end(write_id);
    fabric_reset_begin();
    hclk_wait(cycles);
  endtask

  task automatic fabric_reset_begin();
    hresetn_request = 1'b0;
    fabric_reset_model();
  endtask

  function automatic void fabric_reset_model();
    fabric_hold = 1'b1;
    unknown_until = edge_count + 40;
    dsp_view = DSP_UNKNOWN;
    arm_outstanding = 1'b0;
    model_armed = 1'b0;
    model_active = 1'b0;
    reset_fabric_copies();
    parity_quiet = 1'b0;
    for (int part = 0; part < PARTS; part++)
      parity_expected[part] = 0;
  endfunction

  task automatic read_defaults();
    bus_read_check(ADDR_CTRL, 32'h3, '1);
    bus_read_check(ADDR_DEPTH, 32'd16, '1);
    bus_read_check(ADDR_BIN_BASE, 32'h0, '1);
    bus_read_check(ADDR_INV_FT, 32'h0, '1);
    bus_read_check(ADDR_SMOOTH, 32'h4, '1);
    bus_read_check(ADDR_THRESH, 32'h400, '1);
    bus_read_check(ADDR_SWAP, 32'h0, '1);
    read_coefficients();
  endtask

  // Traffic pauses before release, because the clk side leaves the fabric reset at no fixed edge.
  task automatic fabric_reset_end();
    traffic_mode = TRAFFIC_OFF;
    clk_wait(8);
    @(negedge hclk);
    hresetn_request = 1'b1;
  endtask

  task automatic test_fabric_reset();
    transfer_t transfer;
    int write_id;
    int read_id;
    outcome_t outcome;

    configure(24, 77, 16'h0600, 3, 24'h000300, 2'b11);
    random_coefficients(48);
    traffic_mode = TRAFFIC_STREAM;
    tone_mode = TONE_LIVE;
    clk_wait(150);
    parity_write(ADDR_PAR_INJECT, 8'h81);
    clk_wait(60);

    fabric_reset_pulse(30);
    transfer = make_transfer(1'b0, ADDR_DEPTH, 32'd0);
    read_id = bus_push(transfer);
    fabric_reset_end();
    bus_wait(read_id, outcome);
    check_first_cycle(outcome, hresetn_release, "DEPTH read after hresetn rose");
    read_defaults();
    settle();
    fabric_hold = 1'b0;
    wait_status(32'h0000_0000, 32'h0000_0000, "a snapshot after the fabric reset");
    parity_check_counts();
    traffic_mode = TRAFFIC_STREAM;
    clk_wait(100);
    check_status(32'h0000_00FF, 32'h0000_00FF, "all partitions filled");
    swap_sets();
    clk_wait(60);

    // The write in the first cycle after the release is refused. The reset leaves the channel
    // empty, so the same write right behind it has exactly one wait state.
    fabric_reset_pulse(12);
    transfer = make_transfer(1'b1, ADDR_DEPTH, 32'd40);
    transfer.max_waits = 1;
    write_id = bus_push(transfer);
    void'(bus_push(transfer));
    fabric_reset_end();
    bus_wait(write_id, outcome);
    check_first_cycle(outcome, hresetn_release, "DEPTH write after hresetn rose");
    if (!outcome.error)
      fail("DEPTH write in the first cycle after hresetn rose was served");
    bus_read_check(ADDR_DEPTH, 32'd40, '1);
    bus_write(ADDR_INV_FT, 32'h0000_0C00);
    bus_write(ADDR_BIN_BASE, 32'd140);
    settle();
    fabric_hold = 1'b0;
    traffic_mode = TRAFFIC_STREAM;
    clk_wait(200);
    check_status(32'h0000_00FF, 32'h0000_00FF, "all partitions filled");

    // Writes still crossing when hresetn falls
    tone_mode = TONE_LIVE;
    clk_wait(100);
    fabric_reset_in_write(ADDR_INV_FT, 32'h0000_1C00, 10);
    read_id = bus_push(make_transfer(1'b0, ADDR_STATUS, 32'd0));
    fabric_reset_end();
    bus_wait(read_id, outcome);
    check_first_cycle(outcome, hresetn_release, "STATUS read after hresetn rose");
    if (!outcome.error)
      fail("STATUS read in the first cycle after hresetn rose was served before any snapshot");
    read_defaults();
    settle();
    fabric_hold = 1'b0;
    traffic_mode = TRAFFIC_STREAM;
    clk_wait(120);
    check_status(32'h0000_00FF, 32'h0000_00FF, "all partitions filled after the INV_FT write was cut");

    fabric_reset_in_write(coef_addr(1, 13), 32'h0000_2F11, 10);
    read_id = bus_push(make_transfer(1'b0, coef_addr(1, 13), 32'd0));
    fabric_reset_end();
    bus_wait(read_id, outcome);
    check_first_cycle(outcome, hresetn_release, "COEF read after the reset that cut its write");
    read_defaults();
    settle();
    fabric_hold = 1'b0;
    traffic_mode = TRAFFIC_STREAM;
    clk_wait(60);
    swap_sets();
    clk_wait(60);
    traffic_mode = TRAFFIC_OFF;
    clk_wait(30);
    $display("fabric reset: two pulses in traffic, first transfers after release refused, two writes cut by the reset left no trace");
  endtask

  // FABRIC RESET PULSES AT ANY PHASE
  function automatic bit clear_of_edges(longint moment_ps);
    longint half_clk;
    longint phase;
    half_clk = longint'(period_ns * 500.0);
    phase = moment_ps % half_clk;
    if (phase < EDGE_MARGIN_PS || half_clk - phase < EDGE_MARGIN_PS)
      return 1'b0;
    phase = (moment_ps - HCLK_FIRST_RISE_PS) % (HCLK_PERIOD_PS / 2);
    return phase >= EDGE_MARGIN_PS && HCLK_PERIOD_PS / 2 - phase >= EDGE_MARGIN_PS;
  endfunction

  // The fall comes within window_ps from now. A pulse of 0 cycles ends before the next rising
  // hclk edge, so that no edge samples it. The five pulses of each length put their fall, or for
  // 0 cycles their rise, into five different fifths of the hclk cycle. A short pulse that rises
  // early in the cycle lets the clk side leave reset before the port has cleared its request.
  function automatic void choose_pulse(int cycles, int window_ps, output longint delay_ps, output longint width_ps);
    longint now_ps;
    longint fall_ps;
    longint room;
    longint phase;
    int fifth;
    now_ps = longint'($realtime / 1ps);
    fifth = pulses_of_length[cycles] % 5;
    pulses_of_length[cycles]++;
    for (int attempt = 0; attempt < 2000; attempt++) begin
      delay_ps = EDGE_MARGIN_PS + random_below(window_ps - EDGE_MARGIN_PS);
      fall_ps = now_ps + delay_ps;
      if (cycles > 0) begin
        width_ps = HCLK_PERIOD_PS * cycles;
        phase = (fall_ps - HCLK_FIRST_RISE_PS) % HCLK_PERIOD_PS;
      end else begin
        room = HCLK_PERIOD_PS - (fall_ps - HCLK_FIRST_RISE_PS) % HCLK_PERIOD_PS - EDGE_MARGIN_PS;
        if (room < 100)
          continue;
        width_ps = 100 + random_below(int'(room) - 99);
        phase = (fall_ps + width_ps - HCLK_FIRST_RISE_PS) % HCLK_PERIOD_PS;
      end
      if (attempt < 1500 && phase * 5 / HCLK_PERIOD_PS != fifth)
        continue;
      if (clear_of_edges(fall_ps) && clear_of_edges(fall_ps + width_ps))
        return;
    end
    fail("bench: no hresetn pulse found clear of the clock edges");
  endfunction

  function automatic transfer_t held_write(output int held_bin);
    int index;
    held_bin = -1;
    case (random_below(5))
      0: return make_transfer(1'b1, ADDR_DEPTH, 32'(16 + random_below(113)));
      1: return make_transfer(1'b1, ADDR_BIN_BASE, 32'(1 + random_below(143)));
      2: return make_transfer(1'b1, ADDR_INV_FT, {16'd0, 16'(random_word()) | 16'h0100});
      3: return make_transfer(1'b1, ADDR_CTRL, 32'(random_below(3)));
      default: begin
        index = random_below(24);
        if (!reg_active)
          held_bin = index;
        return make_transfer(1'b1, coef_addr(int'(!reg_active), index), {16'd0, random_coef(48)});
      end
    endcase
  endfunction

  function automatic transfer_t first_transfer();
    case (random_below(8))
      0: return make_transfer(1'b1, ADDR_DEPTH, 32'(16 + random_below(113)));
      1: return make_transfer(1'b1, ADDR_INV_FT, {16'd0, 16'(random_word()) | 16'h0100});
      2: return make_transfer(1'b1, ADDR_SWAP, 32'd1);
      3: return make_transfer(1'b1, coef_addr(1, random_below(24)), {16'd0, random_coef(48)});
      4: return make_transfer(1'b1, ADDR_CTRL, 32'(random_below(3)));
      5: return make_transfer(1'b0, ADDR_DEPTH, 32'(random_word()));
      6: return make_transfer(1'b0, ADDR_STATUS, 32'(random_word()));
      default: return make_transfer(1'b0, ADDR_ID, 32'(random_word()));
    endcase
  endfunction

  // The channel is idle after the reset, so a write needs exactly one wait state.
  function automatic transfer_t served_transfer();
    transfer_t transfer;
    case (random_below(7))
      0: transfer = make_transfer(1'b1, ADDR_DEPTH, 32'(16 + random_below(113)));
      1: transfer = make_transfer(1'b1, ADDR_BIN_BASE, 32'(1 + random_below(143)));
      2: transfer = make_transfer(1'b1, ADDR_INV_FT, {16'd0, 16'(random_word()) | 16'h0100});
      3: transfer = make_transfer(1'b1, coef_addr(1, random_below(24)), {16'd0, random_coef(48)});
      4: transfer = make_transfer(1'b0, ADDR_DEPTH, 32'(random_word()));
      5: transfer = make_transfer(1'b0, coef_addr(random_below(2), random_below(24)), 32'(random_word()));
      default: transfer = make_transfer(1'b0, ADDR_SWAP, 32'(random_word()));
    endcase
    transfer.max_waits = 1;
    return transfer;
  endfunction

  function automatic logic [11:0] dsp_register();
    case (random_below(4))
      0: return ADDR_STATUS;
      1: return ADDR_PAR_COUNT + 12'(4 * random_below(PARTS));
      2: return ADDR_TAP_UP;
      default: return ADDR_TAP_LO;
    endcase
  endfunction

  // Three channel writes, counted modulo four, since the port entered reset leave the request
  // toggle high at the fall, the state in which the DSP end could apply a held write again. With
  // three, one replayed write cannot bring the DSP end's write count in line with a port that
  // kept its own through the pulse.
  task automatic channel_writes_to_three(int coming);
    while ((writes_since_reset + coming) % 4 != 3)
      bus_write(ADDR_THRESH, {8'd0, reg_thresh});
    hclk_wait(CHANNEL_CYCLES);
  endtask

  task automatic read_fabric_copies();
    logic [31:0] rdata;
    bus_read(ADDR_CTRL, rdata);
    bus_read(ADDR_DEPTH, rdata);
    bus_read(ADDR_BIN_BASE, rdata);
    bus_read(ADDR_INV_FT, rdata);
    bus_read(ADDR_SMOOTH, rdata);
    bus_read(ADDR_THRESH, rdata);
    bus_read(ADDR_SWAP, rdata);
    read_coefficients();
  endtask

  task automatic wait_pending_bounded(output real clear_ns);
    transfer_t transfer;
    outcome_t outcome;
    real since;
    clear_ns = -1.0;
    for (int attempt = 0; attempt < 200; attempt++) begin
      transfer = make_transfer(1'b0, ADDR_SWAP, 32'd0);
      transfer.late_view = 1'b0;
      transfer.rdata = 32'd0;
      transfer.rmask = 32'hFFFF_FFFC;
      bus_run(transfer, outcome);
      since = (outcome.address_end - swap_moment) / 1ns;
      if (!outcome.error && !outcome.rdata[1]) begin
        if (outcome.rdata[0] != model_active)
          fail($sformatf("SWAP.ACTIVE reads %0d after the swap, expected %0d", outcome.rdata[0], model_active));
        reg_active = model_active;
        reg_pending = 1'b0;
        clear_ns = since;
        return;
      end
      if (since > real'(STATUS_LAG) * period_ns) begin
        fail($sformatf("SWAP.PENDING still set %0.1f ns after the swap executed, bound %0.1f ns", since, real'(STATUS_LAG) * period_ns));
        return;
      end
    end
  endtask

  task automatic pulse_case(int step, pulse_t situation, int cycles);
    transfer_t transfer;
    outcome_t outcome;
    int window_ps;
    int early_id;
    int first_id;
    int second_id;
    int shift;
    int poll_ids [$];
    int held_bin;
    int first_edge;
    longint delay_ps;
    longint width_ps;
    bit polls_first;
    bit served_seen;
    bit refused_seen;
    real ready_ns;
    real refused_ns;
    int ready_edge;
    int refused_edge;
    real clear_ns;
    int errors_before;
    string name;
    string ending;

    // BEFORE THE PULSE
    errors_before = errors;
    held_bin = -1;
    polls_first = step % 2 == 1;
    tone_mode = TONE_OFF;
    swap_noise = 1'b0;
    traffic_mode = (situation == PULSE_CHANNEL || (situation != PULSE_IDLE && random_below(2) == 0)) ? TRAFFIC_STREAM : TRAFFIC_OFF;
    clk_wait(20 + (traffic_mode == TRAFFIC_STREAM ? model_depth : 0));
    window_ps = HCLK_PERIOD_PS;
    case (situation)
      PULSE_IDLE: begin
        channel_writes_to_three(0);
      end
      PULSE_CHANNEL: begin
        transfer = held_write(held_bin);
        channel_writes_to_three(1);
        unknown_until = edge_count + 100;
        early_id = bus_push(transfer);
        bus_wait_data_end(early_id);
        hclk_wait(random_below(3));
      end
      PULSE_ACCEPTED: begin
        transfer = held_write(held_bin);
        channel_writes_to_three(1);
        unknown_until = edge_count + 100;
        early_id = bus_push(transfer);
        bus_wait_first_cycle(early_id);
        window_ps = HCLK_PERIOD_PS - EDGE_MARGIN_PS;
      end
      PULSE_ARMED: begin
        channel_writes_to_three(1);
        arm_swap();
        clk_wait(random_below(20));
        @(posedge hclk);
      end
      default: begin
        channel_writes_to_three(0);
        early_id = bus_push(make_transfer(1'b0, dsp_register(), 32'(random_word())));
        do begin
          @(negedge hclk);
          #0.3ns;
        end while (!(data_live && data_phase.id == early_id));
        window_ps = 2600;   // up to the edge that ends its data phase
      end
    endcase

    // PULSE
    choose_pulse(cycles, window_ps, delay_ps, width_ps);
    #(delay_ps * 1ps);
    hresetn = 1'b0;
    hresetn_fall_time = $realtime;
    master_reset(hclk === 1'b1);
    fabric_reset_model();
    traffic_mode = TRAFFIC_OFF;
    swap_request = 1'b0;

    // Transfers for the first cycles after the release. Another slave's transfer of one to three
    // cycles moves the STATUS polls against the edge at which the first snapshot arrives.
    first_id = bus_push(first_transfer());
    shift = polls_first ? random_below(4) : 0;
    if (!polls_first) begin
      second_id = bus_push(served_transfer());
    end else if (shift > 0) begin
      transfer = make_transfer(1'b0, ADDR_ID, 32'd0);
      transfer.ours = 1'b0;
      transfer.other_waits = shift - 1;
      second_id = bus_push(transfer);
    end
    for (int index = 0; index < 6; index++)
      poll_ids.push_back(bus_push(make_transfer(1'b0, ADDR_STATUS, 32'(random_word()))));

    #(width_ps * 1ps);
    hresetn = 1'b1;
    hresetn_rise_time = $realtime;
    hresetn_release = bus_cycle;

    // FIRST TRANSFERS AFTER THE RELEASE
    if (situation == PULSE_ACCEPTED || situation == PULSE_READ) begin
      bus_wait(early_id, outcome);
      if (!outcome.cut)
        fail($sformatf("transfer in its data phase at the fall of hresetn was not cut (pulse %0d)", step));
    end
    bus_wait(first_id, outcome);
    first_edge = outcome.release_edges;
    if (first_edge < 1 || first_edge > 2)
      fail($sformatf("bench: first transfer after the release ended its address phase at edge %0d", first_edge));
    else
      first_at_edge[first_edge]++;
    bus_wait((polls_first && shift == 0) ? poll_ids[0] : second_id, outcome);
    if (outcome.release_edges != first_edge + 2)
      fail($sformatf("transfer behind the first one after the release took its address phase at edge %0d, not %0d",
                     outcome.release_edges, first_edge + 2));
    if (outcome.release_edges == 3 && shift == 0)
      third_taken++;

    // STATUS FROM THE FIRST SNAPSHOT ON
    served_seen = 1'b0;
    refused_seen = 1'b0;
    ready_ns = -1.0;
    refused_ns = -1.0;
    for (int batch = 0; batch < 8 && !served_seen; batch++) begin
      if (batch > 0) begin
        for (int index = 0; index < 6; index++)
          poll_ids.push_back(bus_push(make_transfer(1'b0, ADDR_STATUS, 32'(random_word()))));
      end
      while (poll_ids.size() > 0) begin
        bus_wait(poll_ids.pop_front(), outcome);
        if (outcome.release_edges < 16) begin
          if (outcome.error)
            status_refused_at[outcome.release_edges]++;
          else
            status_served_at[outcome.release_edges]++;
        end
        if (outcome.error && served_seen) begin
          fail($sformatf("STATUS refused %0.1f ns after hresetn rose, after a read served at %0.1f ns",
                         (outcome.address_end - hresetn_rise_time) / 1ns, ready_ns));
        end else if (outcome.error && outcome.release_edges >= STATUS_READY_EDGE) begin
          fail($sformatf("STATUS refused at hclk edge %0d after hresetn rose, served from edge %0d at the latest",
                         outcome.release_edges, STATUS_READY_EDGE));
        end else if (outcome.error) begin
          refused_seen = 1'b1;
          refused_ns = (outcome.address_end - hresetn_rise_time) / 1ns;
          refused_edge = outcome.release_edges;
        end else if (!served_seen) begin
          served_seen = 1'b1;
          ready_ns = (outcome.address_end - hresetn_rise_time) / 1ns;
          ready_edge = outcome.release_edges;
        end
      end
    end
    if (!served_seen) begin
      fail($sformatf("STATUS still refused %0.1f ns after hresetn rose", refused_ns));
    end else if (refused_seen) begin
      status_cases++;
      if (ready_ns > status_ready_most)
        status_ready_most = ready_ns;
      if (refused_ns > status_refused_most)
        status_refused_most = refused_ns;
      if (ready_edge > status_ready_edge)
        status_ready_edge = ready_edge;
      if (refused_edge > status_refused_edge)
        status_refused_edge = refused_edge;
    end
    dsp_view = DSP_READY;

    // DEFAULTS PLUS WHAT WAS WRITTEN AFTER THE RESET
    // With INV_FT at 0 no factor reaches the output, so every second pulse sets it and lets the
    // DSP copy of BIN_BASE show. The others leave it at 0, where a late INV_FT write would show.
    read_fabric_copies();
    if (step % 2 == 0 && reg_inv_ft == 16'd0)
      bus_write(ADDR_INV_FT, {16'd0, 16'(random_word()) | 16'h0100});
    settle();
    fabric_hold = 1'b0;

    // No block may execute the cleared arm, so fft_swap is set at random.
    traffic_mode = TRAFFIC_STREAM;
    tone_mode = TONE_LIVE;
    swap_noise = 1'b1;
    clk_wait(model_depth + 40);
    swap_noise = 1'b0;
    tone_mode = TONE_OFF;
    check_taps();
    bus_read_check(ADDR_SWAP, {30'd0, reg_pending, reg_active}, '1);

    // ARM AND SWAP
    for (int index = 0; index < 24; index++) begin
      if (index != held_bin)
        bus_write(coef_addr(int'(!reg_active), index), {16'd0, random_coef(48)});
    end
    arm_swap();
    execute_swap();
    wait_pending_bounded(clear_ns);
    if (clear_ns > pending_clear_most)
      pending_clear_most = clear_ns;
    read_fabric_copies();
    clk_wait(40);
    traffic_mode = TRAFFIC_OFF;

    name = situation.name();
    ending = (clear_ns < 0.0) ? "SWAP.PENDING never cleared" : $sformatf("PENDING clear %0.1f ns after the swap", clear_ns);
    if (clear_ns < 0.0)
      pending_stuck++;
    if (errors > errors_before)
      ending = {ending, $sformatf(", %0d errors", errors - errors_before)};
    $display("fabric pulse %0d: %s, %0d cycles, fall %0d ps after hclk rose, width %0d ps, first transfer at edge %0d, STATUS served from %0.1f ns, %s",
             step, name.substr(6, name.len() - 1).tolower(), cycles, (longint'(hresetn_fall_time / 1ps) - HCLK_FIRST_RISE_PS) % HCLK_PERIOD_PS,
             width_ps, first_edge, ready_ns, ending);

    // Next case from other values, and from set 0 after every second one
    if (step % 2 == 1)
      swap_sets();
    configure(16 + random_below(113), random_below(144), 16'(random_word()), random_below(8), 24'(random_below(4096)), 2'b11);
  endtask

  task automatic test_fabric_pulse();
    int order [20];
    int pick;
    int other;
    string text;

    configure(24, 77, 16'h0600, 3, 24'h000300, 2'b11);
    random_coefficients(48);
    traffic_mode = TRAFFIC_STREAM;
    tone_mode = TONE_LIVE;
    clk_wait(150);
    tone_mode = TONE_OFF;
    clk_wait(20);

    // Every situation meets every pulse length once, in an order drawn from the seed
    for (int index = 0; index < 20; index++)
      order[index] = index;
    for (int index = 19; index > 0; index--) begin
      pick = random_below(index + 1);
      other = order[index];
      order[index] = order[pick];
      order[pick] = other;
    end
    for (int step = 0; step < 20; step++)
      pulse_case(step, pulse_t'(order[step] / 4), order[step] % 4);

    traffic_mode = TRAFFIC_OFF;
    clk_wait(30);
    $display("fabric pulse: first transfer after the release at edge 1 in %0d pulses and at edge 2 in %0d, the next taken as usual at edge 3 in %0d, %0d transfers cut",
             first_at_edge[1], first_at_edge[2], third_taken, cut_transfers);
    $display("fabric pulse: STATUS served at most %0.1f ns (hclk edge %0d) after hresetn rose, refused up to %0.1f ns (edge %0d), over %0d pulses with a refused read first",
             status_ready_most, status_ready_edge, status_refused_most, status_refused_edge, status_cases);
    text = "";
    for (int edge_index = 3; edge_index < 12; edge_index++)
      text = {text, $sformatf(" %0d:%0d/%0d", edge_index, status_refused_at[edge_index], status_served_at[edge_index])};
    $display("fabric pulse: STATUS polls refused/served by hclk edge after the rise:%s", text);
    $display("FIGURE fabric_status_ready_ns %0.1f", status_ready_most);
    $display("fabric pulse: SWAP.PENDING cleared at most %0.1f ns after the swap executed, and never in %0d pulses", pending_clear_most, pending_stuck);
  endtask

  task automatic parity_write(logic [11:0] addr, logic [7:0] mask);
    parity_quiet = 1'b0;
    bus_write(addr, {24'd0, mask});
    for (int part = 0; part < PARTS; part++) begin
      if (mask[part] && addr == ADDR_PAR_CLEAR)
        parity_expected[part] = 0;
      else if (mask[part])
        parity_expected[part]++;
    end
  endtask

  task automatic test_parity();
    configure(16, 30, 16'h0300, 2, 24'h000400, 2'b11);
    traffic_mode = TRAFFIC_STREAM;
    tone_mode = TONE_LIVE;
    clk_wait(60);
    parity_check_counts();

    parity_write(ADDR_PAR_INJECT, 8'h01);
    clk_wait(50);
    parity_write(ADDR_PAR_INJECT, 8'hA4);
    clk_wait(50);
    parity_write(ADDR_PAR_INJECT, 8'h04);
    clk_wait(60);
    hclk_wait(20);
    parity_check_counts();

    parity_write(ADDR_PAR_CLEAR, 8'h24);
    hclk_wait(30);
    parity_check_counts();

    // Injection landing with fft_valid low
    traffic_mode = TRAFFIC_OFF;
    clk_wait(20);
    parity_write(ADDR_PAR_INJECT, 8'h42);
    parity_expected[1]--;
    parity_expected[6]--;
    clk_wait(100);
    hclk_wait(20);
    parity_check_counts();
    parity_quiet = 1'b0;
    parity_expected[1]++;
    parity_expected[6]++;
    traffic_mode = TRAFFIC_RANDOM_GAPS;
    gap_percent = 30;
    clk_wait(120);
    hclk_wait(20);
    parity_check_counts();

    // The bad entry of partition 1 is read again while the buffer refills at D = 128 and must not count.
    parity_write(ADDR_PAR_INJECT, 8'h02);
    clk_wait(40);
    hclk_wait(20);
    parity_check_counts();
    configure(128, 30, 16'h0300, 2, 24'h000400, 2'b11);
    traffic_mode = TRAFFIC_STREAM;
    clk_wait(200);
    hclk_wait(20);
    parity_check_counts();
    check_status(32'h0000_00FF, 32'h0000_00FF, "all partitions filled");

    parity_write(ADDR_PAR_CLEAR, 8'hFF);
    hclk_wait(30);
    parity_check_counts();
    traffic_mode = TRAFFIC_OFF;
    clk_wait(30);
    $display("parity: injections counted exactly in every partition, none from entries read while refilling");
  endtask

  task automatic test_register_port();
    transfer_t transfer;
    outcome_t outcome;
    int first_id;
    int second_id;
    int last_id;
    logic [11:0] unmapped [10];

    traffic_mode = TRAFFIC_STREAM;
    tone_mode = TONE_LIVE;
    bus_read_check(ADDR_ID, ID_VALUE, '1);
    bus_read_check(ADDR_CTRL, 32'h3, '1);
    bus_read_check(ADDR_DEPTH, 32'd16, '1);
    bus_read_check(ADDR_BIN_BASE, 32'd0, '1);
    bus_read_check(ADDR_INV_FT, 32'd0, '1);
    bus_read_check(ADDR_SMOOTH, 32'd4, '1);
    bus_read_check(ADDR_THRESH, 32'h400, '1);
    bus_read_check(ADDR_SWAP, 32'd0, '1);
    bus_read_check(ADDR_PAR_INJECT, 32'd0, '1);
    bus_read_check(ADDR_PAR_CLEAR, 32'd0, '1);
    read_coefficients();
    wait_status(32'h0001_FFFF, 32'h0000_00FF, "every partition filled, no parity flag, no arm");
    parity_check_counts();

    unmapped = '{12'h02C, 12'h030, 12'h03C, 12'h068, 12'h0FC, 12'h160, 12'h17C, 12'h1E0, 12'h200, 12'hFFC};
    foreach (unmapped[index]) begin
      bus_write_expect(unmapped[index], 32'd1, RESPONSE_ERROR);
      transfer = make_transfer(1'b0, unmapped[index], 32'd0);
      bus_run(transfer, outcome);
    end

    foreach (unmapped[index]) begin
      transfer = make_transfer(index % 2 == 0, 12'(4 * random_below(24)), 32'd20);
      transfer.size = 3'(index % 2);
      predict(transfer);
      bus_run(transfer, outcome);
      transfer = make_transfer(index % 2 == 1, ADDR_DEPTH + 12'(1 + index % 3), 32'd20);
      bus_run(transfer, outcome);
    end

    bus_write_expect(ADDR_ID, 32'd0, RESPONSE_ERROR);
    bus_write_expect(ADDR_STATUS, 32'd0, RESPONSE_ERROR);
    bus_write_expect(ADDR_PAR_COUNT + 12'd8, 32'd0, RESPONSE_ERROR);
    bus_write_expect(ADDR_TAP_UP, 32'd0, RESPONSE_ERROR);
    bus_write_expect(ADDR_TAP_LO, 32'd0, RESPONSE_ERROR);
    bus_write_expect(ADDR_DEPTH, 32'd15, RESPONSE_ERROR);
    bus_write_expect(ADDR_DEPTH, 32'd129, RESPONSE_ERROR);
    bus_write_expect(ADDR_DEPTH, 32'd0, RESPONSE_ERROR);
    bus_write_expect(ADDR_DEPTH, 32'd255, RESPONSE_ERROR);
    bus_write_expect(ADDR_BIN_BASE, 32'd144, RESPONSE_ERROR);
    bus_write_expect(ADDR_BIN_BASE, 32'd255, RESPONSE_ERROR);
    bus_write_expect(coef_addr(0, 11), 32'h0000_1111, RESPONSE_ERROR);
    bus_read_check(ADDR_ID, ID_VALUE, '1);
    bus_read_check(ADDR_DEPTH, 32'd16, '1);
    bus_read_check(ADDR_BIN_BASE, 32'd0, '1);
    bus_read_check(coef_addr(0, 11), 32'h4000, '1);
    read_coefficients();

    // The first of these back-to-back writes finds the channel empty, and the next ones must wait for it.
    // The read right behind the last write must already return it.
    hclk_wait(40);
    transfer = make_transfer(1'b1, coef_addr(1, 0), 32'h0000_0A0B);
    transfer.max_waits = 1;
    first_id = bus_push(transfer);
    transfer = make_transfer(1'b1, coef_addr(1, 1), 32'h0000_0C0D);
    transfer.trans = HTRANS_SEQ;
    transfer.min_waits = 2;
    second_id = bus_push(transfer);
    transfer = make_transfer(1'b1, coef_addr(1, 2), 32'h0000_0E0F);
    transfer.trans = HTRANS_SEQ;
    transfer.min_waits = 2;
    void'(bus_push(transfer));
    transfer = make_transfer(1'b0, coef_addr(1, 2), 32'd0);
    transfer.trans = HTRANS_SEQ;
    void'(bus_push(transfer));
    transfer = make_transfer(1'b0, ADDR_ID, 32'd0);
    last_id = bus_push(transfer);
    bus_wait(last_id, outcome);
    bus_wait(second_id, outcome);
    $display("register port: a write right behind another took %0d wait states", outcome.waits);
    bus_read_check(coef_addr(1, 0), 32'h0A0B, '1);
    bus_read_check(coef_addr(1, 1), 32'h0C0D, '1);
    bus_read_check(coef_addr(1, 2), 32'h0E0F, '1);

    // Behind a write that holds the channel, a refused write and a SWAP write of 0 wait for nothing.
    hclk_wait(40);
    transfer = make_transfer(1'b1, coef_addr(1, 3), 32'h0000_1A1B);
    transfer.max_waits = 1;
    void'(bus_push(transfer));
    transfer = make_transfer(1'b1, coef_addr(1, 4), 32'h0000_1C1D);
    transfer.trans = HTRANS_SEQ;
    transfer.min_waits = 2;
    void'(bus_push(transfer));
    transfer = make_transfer(1'b1, ADDR_DEPTH, 32'd15);
    transfer.trans = HTRANS_SEQ;
    void'(bus_push(transfer));
    transfer = make_transfer(1'b1, coef_addr(0, 4), 32'h0000_1E1F);
    transfer.trans = HTRANS_SEQ;
    void'(bus_push(transfer));
    transfer = make_transfer(1'b1, ADDR_SWAP, 32'd0);
    transfer.trans = HTRANS_SEQ;
    void'(bus_push(transfer));
    transfer = make_transfer(1'b0, 12'h030, 32'd0);
    transfer.trans = HTRANS_SEQ;
    void'(bus_push(transfer));
    transfer = make_transfer(1'b1, coef_addr(1, 5), 32'h0000_2A2B);
    transfer.trans = HTRANS_SEQ;
    last_id = bus_push(transfer);
    bus_wait(last_id, outcome);
    bus_read_check(coef_addr(1, 3), 32'h1A1B, '1);
    bus_read_check(coef_addr(1, 4), 32'h1C1D, '1);
    bus_read_check(coef_addr(1, 5), 32'h2A2B, '1);
    bus_read_check(coef_addr(0, 4), 32'h4000, '1);
    bus_read_check(ADDR_DEPTH, 32'd16, '1);

    // IDLE and BUSY transfers
    transfer = make_transfer(1'b1, ADDR_DEPTH, 32'd99);
    transfer.trans = HTRANS_IDLE;
    bus_run(transfer, outcome);
    transfer.trans = HTRANS_BUSY;
    bus_run(transfer, outcome);
    transfer = make_transfer(1'b1, ADDR_PAR_INJECT, 32'h0000_00FF);
    transfer.trans = HTRANS_IDLE;
    bus_run(transfer, outcome);
    transfer.trans = HTRANS_BUSY;
    bus_run(transfer, outcome);
    bus_read_check(ADDR_DEPTH, 32'd16, '1);

    // Wait states from another slave
    transfer = make_transfer(1'b0, 12'h000, 32'd0);
    transfer.ours = 1'b0;
    transfer.other_waits = 3;
    void'(bus_push(transfer));
    parity_quiet = 1'b0;
    transfer = make_transfer(1'b1, ADDR_PAR_INJECT, 32'h0000_0010);
    void'(bus_push(transfer));
    transfer = make_transfer(1'b0, 12'h000, 32'd0);
    transfer.ours = 1'b0;
    transfer.other_waits = 2;
    void'(bus_push(transfer));
    transfer = make_transfer(1'b0, ADDR_CTRL, 32'd0);
    last_id = bus_push(transfer);
    bus_wait(last_id, outcome);
    parity_expected[4] = 1;
    transfer = make_transfer(1'b1, ADDR_SWAP, 32'd0);
    bus_run(transfer, outcome);
    bus_read_check(ADDR_SWAP, 32'd0, '1);
    clk_wait(60);
    hclk_wait(20);
    parity_check_counts();

    // Range ends reach the DSP copies
    quiet();
    bus_write(ADDR_DEPTH, 32'd128);
    bus_write(ADDR_DEPTH, 32'd16);
    bus_write(ADDR_BIN_BASE, 32'd143);
    bus_write(ADDR_INV_FT, 32'h0000_8001);
    bus_write(ADDR_SMOOTH, 32'd7);
    bus_write(ADDR_THRESH, 32'h00FF_FFFF);
    bus_write(ADDR_CTRL, 32'd2);
    bus_read_check(ADDR_DEPTH, 32'd16, '1);
    bus_read_check(ADDR_BIN_BASE, 32'd143, '1);
    bus_read_check(ADDR_INV_FT, 32'h8001, '1);
    bus_read_check(ADDR_SMOOTH, 32'd7, '1);
    bus_read_check(ADDR_THRESH, 32'h00FF_FFFF, '1);
    bus_read_check(ADDR_CTRL, 32'd2, '1);
    settle();
    fill = 0;
    traffic_mode = TRAFFIC_STREAM;
    clk_wait(60);
    configure(40, 1, 16'h0700, 5, 24'h000010, 2'b11);
    traffic_mode = TRAFFIC_STREAM;
    tone_mode = TONE_LIVE;
    clk_wait(150);
    traffic_mode = TRAFFIC_OFF;
    clk_wait(30);
    $display("register port: errors, wait states, IDLE and BUSY, and hready from another slave checked");
  endtask

  task automatic test_depth();
    logic [31:0] taps_before;
    logic [23:0] extreme_sides [4];
    int clipped_bins;

    configure(16, 100, 16'h0500, 1, 24'h000200, 2'b11);
    random_coefficients(48);
    traffic_mode = TRAFFIC_STREAM;
    tone_mode = TONE_LIVE;
    clk_wait(80);
    poll_taps(16);
    bus_write(ADDR_DEPTH, 32'd16);
    clk_wait(80);

    configure(100, 100, 16'h0500, 1, 24'h000200, 2'b11);
    check_status(32'h0000_00FF, 32'h0000_0000, "no partition filled after the depth change");
    traffic_mode = TRAFFIC_STREAM;
    tone_mode = TONE_LIVE;
    clk_wait(60);
    traffic_mode = TRAFFIC_RANDOM_GAPS;
    gap_percent = 20;
    clk_wait(200);
    check_status(32'h0000_00FF, 32'h0000_00FF, "all partitions filled");

    configure(17, 100, 16'h0500, 1, 24'h000200, 2'b11);
    traffic_mode = TRAFFIC_STREAM;
    tone_mode = TONE_LIVE;
    clk_wait(100);

    configure(17, 100, 16'h0500, 1, 24'hFFFFFF, 2'b11);
    bus_read(ADDR_TAP_UP, taps_before);
    traffic_mode = TRAFFIC_STREAM;
    tone_mode = TONE_LIVE;
    clk_wait(120);
    tone_mode = TONE_OFF;
    clk_wait(20);
    check_taps();
    bus_read_check(ADDR_TAP_UP, taps_before, '1);

    extreme_sides = '{24'h400_400, 24'hC00_C00, 24'h400_C00, 24'hC00_400};
    configure(17, 60, 16'h7FFF, 0, 24'h000001, 2'b11);
    load_set(int'(!model_active), 128);
    swap_sets();
    // Sidebands of +-T and +-jT saturate the estimates, and with them every tap, in each sign.
    tone_mode = TONE_HOLD;
    extreme_data = 1'b1;
    traffic_mode = TRAFFIC_STREAM;
    rail_high = 0;
    rail_low = 0;
    for (int bin = 0; bin < BLOCK_BINS; bin++)
      sum_clips[bin] = '0;
    for (int index = 0; index < 8; index++) begin
      held_tone = {extreme_sides[index % 4], extreme_sides[(index + index / 4 + 1) % 4], 24'h400_000};
      clk_wait(40);
    end

    // Small coefficients keep the outputs off their rails, so a clipped sum shows in its last bits.
    extreme_data = 1'b0;
    tone_mode = TONE_OFF;
    load_set(int'(!model_active), 12);
    swap_sets();
    tone_mode = TONE_HOLD;
    extreme_data = 1'b1;
    for (int index = 0; index < 8; index++) begin
      held_tone = {extreme_sides[(index + 1) % 4], extreme_sides[(index + index / 4) % 4], 24'h400_000};
      clk_wait(40);
    end
    extreme_data = 1'b0;
    traffic_mode = TRAFFIC_OFF;
    clk_wait(30);
    clipped_bins = 0;
    for (int bin = 0; bin < BLOCK_BINS; bin++)
      clipped_bins += (sum_clips[bin] == 4'hF);
    if (rail_high == 0 || rail_low == 0)
      fail($sformatf("saturation not reached at both rails (%0d high, %0d low)", rail_high, rail_low));
    $display("depth: refill at D=100 and D=17 checked, taps held below THRESH, %0d bins at +2047 and %0d at -2048, %0d of 24 sums clipped in all four directions",
             rail_high, rail_low, clipped_bins);
    $display("depth: %0d tap reads judged at their sampling edge, %0d of them within three hclk edges of a tap change",
             early_reads, early_samples);
    if (early_samples < 16)
      fail($sformatf("only %0d tap reads sampled within three hclk edges of a tap change, at least 16 needed", early_samples));

    rail_sums("depth");
  endtask

  function automatic bit open_case(string name);
    int file;
    file = $fopen(name, "r");
    if (file == 0) begin
      fail($sformatf("model case: %s is missing", name));
      return 1'b0;
    end
    $fclose(file);
    return 1'b1;
  endfunction

  task automatic test_model_case();
    bit ready;
    longint settled;
    longint last_state [4];
    int stable;

    ready = open_case("tests/cases/jd_cfg.mem");
    ready = open_case("tests/cases/jd_tone.mem") && ready;
    ready = open_case("tests/cases/jd_in.mem") && ready;
    ready = open_case("tests/cases/jd_out.mem") && ready;
    ready = open_case("tests/cases/jd_taps.mem") && ready;
    if (!ready)
      return;

    for (int index = 0; index < CASE_BLOCKS; index++) begin
      case_in[index] = {1'b1, 624'd0};
      case_out[index] = {1'b1, 576'd0};
    end
    $readmemh("tests/cases/jd_cfg.mem", case_cfg);
    $readmemh("tests/cases/jd_tone.mem", case_tone);
    $readmemh("tests/cases/jd_taps.mem", case_taps);
    $readmemh("tests/cases/jd_in.mem", case_in);
    $readmemh("tests/cases/jd_out.mem", case_out);
    case_blocks = 0;
    while (case_blocks < CASE_BLOCKS && !case_in[case_blocks][624])
      case_blocks++;
    for (int index = 0; index < case_blocks; index++) begin
      if (case_out[index][576])
        fail($sformatf("model case: jd_out.mem has no line for block %0d", index));
    end
    if (case_blocks == 0) begin
      fail("model case: jd_in.mem holds no block");
      return;
    end

    quiet();
    bus_write(ADDR_DEPTH, case_cfg[0]);
    bus_write(ADDR_BIN_BASE, case_cfg[1]);
    bus_write(ADDR_INV_FT, case_cfg[2]);
    bus_write(ADDR_SMOOTH, case_cfg[3]);
    bus_write(ADDR_THRESH, case_cfg[4]);
    bus_write(ADDR_CTRL, case_cfg[5]);
    // Set 0 is active after reset and refuses writes, so the file's set goes to set 1.
    for (int index = 0; index < 24; index++)
      bus_write(coef_addr(1, index), case_cfg[6 + index]);
    settle();

    held_tone = case_tone[0];
    tone_mode = TONE_HOLD;
    settled = 0;
    stable = 0;
    for (int part = 0; part < 4; part++)
      last_state[part] = smooth_state[part];
    while (settled < 20000 && (settled < 64 || stable < 32)) begin
      @(negedge clk);
      settled++;
      stable++;
      for (int part = 0; part < 4; part++) begin
        if (smooth_state[part] != last_state[part])
          stable = 0;
        last_state[part] = smooth_state[part];
      end
    end
    clk_wait(8);
    if (pack_tap(broadcast_tap[0], broadcast_tap[1]) != case_taps[0] || pack_tap(broadcast_tap[2], broadcast_tap[3]) != case_taps[1]) begin
      case_disagreed++;
      fail($sformatf("reference taps %08h %08h differ from the model file",
                     pack_tap(broadcast_tap[0], broadcast_tap[1]), pack_tap(broadcast_tap[2], broadcast_tap[3])));
    end
    check_taps();
    bus_read_check(ADDR_TAP_UP, case_taps[0], '1);
    bus_read_check(ADDR_TAP_LO, case_taps[1], '1);

    arm_swap();
    model_ring = 1'b0;
    case_mode = 1'b1;
    stream_index = 0;
    case_sent = 0;
    swap_request = 1'b1;
    traffic_mode = TRAFFIC_CASE;
    while (case_sent < case_blocks + model_depth)
      @(negedge clk);
    arm_outstanding = 1'b0;
    traffic_mode = TRAFFIC_OFF;
    clk_wait(30);
    if (case_checked != case_blocks)
      fail($sformatf("model case: %0d of %0d blocks compared", case_checked, case_blocks));
    $display("model case: %0d blocks at D=%0d compared with the model file, taps %08h %08h settled after %0d cycles, %0d disagreements with the reference",
             case_checked, model_depth, case_taps[0], case_taps[1], settled, case_disagreed);
  endtask

  // Blocks that the buffer released before a fabric reset still leave, on the old or the default
  // settings, and the buffer then refills at D = 16 in unbroken traffic.
  task automatic test_fabric_flight();
    longint delay_ps;
    longint width_ps;
    longint now_ps;
    longint clk_ps;
    longint fall_edge;
    longint rise_edge;
    longint last_flight;
    longint resume_edge;
    longint first_counted;
    longint source_edge;
    longint accepted_before;
    int steady;
    int flight;
    int on_old;
    int on_default;
    int mixed;
    int refill_checked;
    int total_flight;
    int total_left;
    bit rose;
    bit resumed;
    bit part_ok;
    stage_t expected;
    logic [15:0] old_coef [2][24];
    int old_base;
    logic [15:0] old_inv_ft;
    bit [575:0] candidate [4];
    bit [575:0] taken [256];
    longint taken_edge [256];
    bit [575:0] reference;
    logic [23:0] west;
    logic [23:0] east;

    total_flight = 0;
    total_left = 0;
    for (int pulse = 0; pulse < 4; pulse++) begin
      // SETTINGS THAT THE DEFAULTS DO NOT SHARE
      configure(16, 1 + random_below(143), 16'(random_word()) | 16'h0100, random_below(8), 24'(random_below(4096)), 2'b11);
      for (int index = 0; index < 24; index++)
        bus_write(coef_addr(int'(!reg_active), index), {16'd0, random_coef(48)});
      swap_sets();
      traffic_mode = TRAFFIC_STREAM;
      tone_mode = TONE_LIVE;
      clk_wait(100);
      tone_mode = TONE_OFF;
      channel_writes_to_three(0);
      clk_wait(40);

      steady = 0;
      for (int cycle = 0; cycle < 200 && steady < 20; cycle++) begin
        @(negedge clk);
        steady = (ifft_valid === 1'b1) ? steady + 1 : 0;
      end
      if (steady < 20)
        fail($sformatf("fabric flight %0d: the output never ran steady before the pulse", pulse));
      old_coef = model_coef;
      old_base = model_base;
      old_inv_ft = model_inv_ft;

      // PULSE TIMING
      // The first pulse falls 2 ps after a clk edge and lasts 3 ns. The others are drawn clear of
      // the clock edges: one that no hclk edge samples, one of one to three hclk cycles that falls
      // in the second half of a clk cycle, and one of about 30 ns.
      case (pulse)
        0: begin
          @(posedge clk);
          delay_ps = 2;
          width_ps = 3000;
        end
        1: choose_pulse(0, HCLK_PERIOD_PS, delay_ps, width_ps);
        default: begin
          now_ps = longint'($realtime / 1ps);
          clk_ps = longint'(period_ns * 1000.0);
          do begin
            delay_ps = EDGE_MARGIN_PS + random_below(HCLK_PERIOD_PS);
            width_ps = (pulse == 2) ? HCLK_PERIOD_PS + random_below(2 * HCLK_PERIOD_PS) : 30000 + random_below(2000);
          end while ((pulse == 2 && (now_ps + delay_ps - clk_ps / 2) % clk_ps < clk_ps / 2)
                     || !clear_of_edges(now_ps + delay_ps) || !clear_of_edges(now_ps + delay_ps + width_ps));
        end
      endcase

      // FALL
      #(delay_ps * 1ps);
      fall_edge = edge_count;
      hresetn = 1'b0;
      hresetn_fall_time = $realtime;
      master_reset(hclk === 1'b1);
      fabric_reset_model();
      checking = 1'b0;

      // RISE, WHILE THE OUTPUT IS WATCHED
      rose = 1'b0;
      rise_edge = -1;
      resumed = 1'b0;
      resume_edge = -1;
      first_counted = -1;
      last_flight = -1;
      refill_checked = 0;
      flight = 0;
      on_old = 0;
      on_default = 0;
      mixed = 0;
      accepted_before = accept_count;
      fork
        begin
          #(width_ps * 1ps);
          rise_edge = edge_count;
          hresetn = 1'b1;
          hresetn_rise_time = $realtime;
          hresetn_release = bus_cycle;
          rose = 1'b1;
        end
        begin
          while (refill_checked < 8 && !(rose && edge_count > rise_edge + 60)) begin
            @(negedge clk);
            taken[edge_count % 256] = block_history[(accept_count - 1) % HISTORY];
            taken_edge[edge_count % 256] = (accept_count == accepted_before + 1) ? edge_count : -1;
            accepted_before = accept_count;
            expected = pipe[STAGES];
            if (edge_count == fall_edge)
              continue;
            if (ifft_valid !== 1'b0 && ifft_valid !== 1'b1)
              fail($sformatf("fabric flight %0d: ifft_valid is %b after the fall", pulse, ifft_valid));

            // Blocks released before the fall
            if (expected.accept_edge <= fall_edge) begin
              if (!expected.valid) begin
                if (ifft_valid === 1'b1)
                  fail($sformatf("fabric flight %0d: ifft_valid high at edge %0d, where no block was due", pulse, edge_count));
                continue;
              end
              flight++;
              if (ifft_valid !== 1'b1) begin
                fail($sformatf("fabric flight %0d: block %0d, released at edge %0d before the fall at edge %0d, did not leave",
                               pulse, expected.block, expected.accept_edge, fall_edge));
                continue;
              end
              last_flight = edge_count;
              west = block_bin(expected.data, BLOCK_BINS - 1);
              east = block_bin(expected.data, 0);
              for (int choice = 0; choice < 4; choice++) begin
                for (int set = 0; set < 2; set++)
                  for (int index = 0; index < 24; index++)
                    model_coef[set][index] = choice[0] ? 16'h4000 : old_coef[set][index];
                if (choice[1])
                  candidate[choice] = equalize_block(expected.data, west, east, expected.set, 0, 16'd0, 1'b0);
                else
                  candidate[choice] = equalize_block(expected.data, west, east, expected.set, old_base, old_inv_ft, 1'b0);
              end
              model_coef = old_coef;
              for (int part = 0; part < PARTS; part++) begin
                part_ok = 1'b0;
                for (int choice = 0; choice < 4; choice++)
                  part_ok |= ifft_data[72*part +: 72] === candidate[choice][72*part +: 72];
                if (!part_ok)
                  fail($sformatf("fabric flight %0d: partition %0d of block %0d (released at edge %0d) matches neither the old nor the default coefficients and tap factors",
                                 pulse, part, expected.block, expected.accept_edge));
              end
              if (ifft_data === candidate[0])
                on_old++;
              else if (ifft_data === candidate[3])
                on_default++;
              else
                mixed++;
              continue;
            end

            // Stop, then the refill
            if (!resumed && ifft_valid === 1'b1) begin
              first_counted = edge_count - (STAGES - 1) - model_depth;
              if (!rose || first_counted < rise_edge + 3) begin
                fail($sformatf("fabric flight %0d: a block left at edge %0d, %0d edges after the fall, released by an acceptance during the fabric reset",
                               pulse, edge_count, edge_count - fall_edge));
                continue;
              end
              if (first_counted > rise_edge + 4)
                fail($sformatf("fabric flight %0d: the refill counts from the block at edge %0d after the rise, expected the third or fourth",
                               pulse, first_counted - rise_edge));
              resumed = 1'b1;
              resume_edge = edge_count;
            end
            if (!resumed)
              continue;

            source_edge = edge_count - (STAGES - 1) - model_depth;
            refill_checked++;
            if (ifft_valid !== 1'b1) begin
              fail($sformatf("fabric flight %0d: the output stopped again at edge %0d during the refill", pulse, edge_count));
              continue;
            end
            if (taken_edge[source_edge % 256] != source_edge) begin
              fail($sformatf("fabric flight %0d: bench has no block accepted at edge %0d", pulse, source_edge));
              continue;
            end
            for (int set = 0; set < 2; set++)
              for (int index = 0; index < 24; index++)
                model_coef[set][index] = 16'h4000;
            reference = taken[source_edge % 256];
            reference = equalize_block(reference, block_bin(reference, BLOCK_BINS - 1), block_bin(reference, 0), 1'b0, 0, 16'd0, 1'b0);
            model_coef = old_coef;
            if (ifft_data !== reference)
              fail($sformatf("fabric flight %0d: block accepted at edge %0d left at edge %0d with data other than its default equalization",
                             pulse, source_edge, edge_count));
          end
        end
      join
      if (flight != STAGES - 1)
        fail($sformatf("fabric flight %0d: %0d blocks released before the fall were due after it, expected %0d", pulse, flight, STAGES - 1));
      if (!resumed)
        fail($sformatf("fabric flight %0d: the output never resumed after the fabric reset", pulse));
      total_flight += flight;
      total_left += on_old + on_default + mixed;
      $display("fabric flight %0d: fall %0d ps after clk edge %0d, width %0d ps, %0d blocks released before the fall due after it, %0d left (%0d on the old settings, %0d on the defaults, %0d mixed), the last at edge +%0d, refill from the block at edge %0d after the rise, output again from edge +%0d",
               pulse, longint'(hresetn_fall_time / 1ps) - longint'(edge_time[fall_edge % 256] / 1ps), fall_edge, width_ps,
               flight, on_old + on_default + mixed, on_old, on_default, mixed, last_flight - fall_edge, first_counted - rise_edge, resume_edge - fall_edge);

      // REFERENCE BACK IN STEP
      // The buffer holds D blocks again, so the reference takes the defaults with a full fill.
      traffic_mode = TRAFFIC_OFF;
      clk_wait(STAGES + 4);
      settle();
      fabric_hold = 1'b0;
      fill = model_depth;
      wait_status(32'h0000_0000, 32'h0000_0000, "a snapshot after the fabric reset");
      check_status(32'h0000_00FF, 32'h0000_00FF, "all partitions filled after the refill");
      checking = 1'b1;
      traffic_mode = TRAFFIC_STREAM;
      clk_wait(40);
    end

    traffic_mode = TRAFFIC_OFF;
    clk_wait(30);
    $display("fabric flight: 4 pulses in steady traffic at D = 16, %0d of %0d blocks released before a fall left after it", total_left, total_flight);
  endtask

  // A master that keeps the write channel busy across a swap. The SWAP reads are judged from the
  // first STATUS read that shows the swap done, and against the bound from the swapping block.
  task automatic test_swap_writes();
    transfer_t transfer;
    outcome_t outcome;
    int ids [$];
    logic [11:0] addrs [$];
    int id;
    int arm_id;
    int swaps;
    bit armed_seen;
    bit swapped;
    bit done_seen;
    bit cleared;
    bit previous_set;
    logic [11:0] addr;
    realtime sample;
    real since;
    real bound_ns;
    real done_ns [2];
    real held_ns [2];
    real clear_ns [2];
    longint edges [2];
    string held;

    bound_ns = real'(12 * HCLK_PERIOD_PS) / 1000.0;   // 12 hclk cycles from the swapping block
    for (int index = 0; index < 2; index++) begin
      done_ns[index] = -1.0;
      held_ns[index] = -1.0;
      clear_ns[index] = -1.0;
      edges[index] = -1;
    end

    configure(20, 3, 16'h0400, 2, 24'h000400, 2'b11);
    traffic_mode = TRAFFIC_STREAM;
    clk_wait(40);
    load_set(1, 48);
    arm_swap();
    clk_wait(random_below(8));
    execute_swap();
    swaps = 0;
    edges[0] = swap_edge;
    armed_seen = 1'b1;
    swapped = 1'b1;
    done_seen = 1'b0;
    cleared = 1'b0;
    previous_set = model_active;

    // BACK-TO-BACK TRANSFERS
    // Rounds 10 to 13 write the set not in use in place of the second SMOOTH write, and round 14 arms again.
    arm_id = -1;
    for (int round = 0; round < 26; round++) begin
      for (int step = 0; step < 4; step++) begin
        if (step == 0 || (step == 1 && (round < 10 || round > 14))) begin
          transfer = make_transfer(1'b1, ADDR_SMOOTH, {29'd0, reg_smooth});
        end else if (step == 1 && round < 14) begin
          transfer = make_transfer(1'b1, coef_addr(int'(!model_active), round - 10), {16'd0, random_coef(48)});
          transfer.response = RESPONSE_OKAY;
        end else if (step == 1) begin
          transfer = make_transfer(1'b1, ADDR_SWAP, 32'd1);
          transfer.response = RESPONSE_OKAY;
        end else begin
          transfer = make_transfer(1'b0, (step == 2) ? ADDR_STATUS : ADDR_SWAP, 32'(random_word()));
        end
        id = bus_push(transfer);
        if (round == 14 && step == 1)
          arm_id = id;
        ids.push_back(id);
        addrs.push_back(transfer.addr);
      end
    end

    // JUDGE IN ORDER
    while (ids.size() > 0) begin
      id = ids.pop_front();
      addr = addrs.pop_front();
      bus_wait(id, outcome);
      if (!swapped && model_active != previous_set) begin
        swapped = 1'b1;
        arm_outstanding = 1'b0;
        edges[swaps] = swap_edge;
      end
      if (outcome.error)
        continue;
      sample = outcome.address_end + HCLK_PERIOD_PS * 1ps;
      since = (sample - swap_moment) / 1ns;

      if (id == arm_id) begin
        swaps = 1;
        arm_outstanding = 1'b1;
        armed_seen = 1'b0;
        swapped = 1'b0;
        done_seen = 1'b0;
        cleared = 1'b0;
        previous_set = model_active;
      end else if (addr == ADDR_STATUS && swaps == 1 && !armed_seen && outcome.rdata[16]) begin
        armed_seen = 1'b1;
        model_armed = 1'b1;
        take_coefficients();
        swap_request = 1'b1;
      end else if (addr == ADDR_STATUS && armed_seen && swapped && !done_seen && sample > swap_moment && !outcome.rdata[16]) begin
        done_seen = 1'b1;
        done_ns[swaps] = since;
      end else if (addr == ADDR_SWAP && swapped && !cleared && sample > swap_moment) begin
        if (!outcome.rdata[1]) begin
          if (outcome.rdata[0] != model_active)
            fail($sformatf("SWAP reads %08h after swap %0d, ACTIVE expected %0d", outcome.rdata, swaps, model_active));
          cleared = 1'b1;
          clear_ns[swaps] = since;
          reg_pending = 1'b0;
          reg_active = model_active;
        end else if (done_seen) begin
          fail($sformatf("SWAP reads %08h %0.1f ns after swap %0d, behind a STATUS read that showed the swap done at %0.1f ns",
                         outcome.rdata, since, swaps, done_ns[swaps]));
        end else if (since > bound_ns) begin
          fail($sformatf("SWAP reads %08h %0.1f ns after swap %0d, PENDING must clear within %0.1f ns",
                         outcome.rdata, since, swaps, bound_ns));
        end else begin
          held_ns[swaps] = since;
        end
      end
    end

    // RESULTS
    for (int index = 0; index <= swaps; index++) begin
      if (done_ns[index] < 0.0)
        fail($sformatf("no STATUS read during the writes showed swap %0d done", index));
      if (clear_ns[index] < 0.0)
        fail($sformatf("SWAP.PENDING still set after the writes that followed swap %0d", index));
      held = (held_ns[index] < 0.0) ? "no read" : $sformatf("%0.1f ns", held_ns[index]);
      $display("swap writes: swap %0d on the block accepted at edge %0d, STATUS showed it done at %0.1f ns, SWAP read PENDING 1 last at %s and 0 first at %0.1f ns, bound %0.1f ns",
               index, edges[index], done_ns[index], held, clear_ns[index], bound_ns);
    end
    if (swaps == 0)
      fail("the second arm was refused");
    if (!cleared)
      wait_swap_reported();
    clk_wait(model_depth + STAGES + 20);
    traffic_mode = TRAFFIC_OFF;
    clk_wait(30);
  endtask

  // A pulse of hresetn or rst_n shorter than an hclk cycle, at a phase given by the step, clear of
  // the clock edges. The bench tracks the pulse as the other tests do for longer ones.
  task automatic restart_pulse(bit dsp, int step);
    longint now_ps;
    longint fall_ps;
    longint delay_ps;
    longint width_ps;
    bit found;

    now_ps = longint'($realtime / 1ps);
    found = 1'b0;
    for (int attempt = 0; attempt < 4000 && !found; attempt++) begin
      delay_ps = EDGE_MARGIN_PS + random_below(2 * HCLK_PERIOD_PS);
      fall_ps = now_ps + delay_ps;
      width_ps = 100 + random_below(dsp ? 1801 : 801);
      if ((fall_ps - HCLK_FIRST_RISE_PS) % HCLK_PERIOD_PS * 8 / HCLK_PERIOD_PS != step % 8)
        continue;
      found = clear_of_edges(fall_ps) && clear_of_edges(fall_ps + width_ps);
    end
    if (!found)
      fail("bench: no restart pulse found clear of the clock edges");

    #(delay_ps * 1ps);
    if (dsp) begin
      rst_n = 1'b0;
      dsp_resets++;
      parity_quiet = 1'b0;
      dsp_view = DSP_UNKNOWN;
      #(width_ps * 1ps);
      rst_n = 1'b1;
      rst_n_release = bus_cycle;
    end else begin
      hresetn = 1'b0;
      hresetn_fall_time = $realtime;
      master_reset(hclk === 1'b1);
      fabric_reset_model();
      #(width_ps * 1ps);
      hresetn = 1'b1;
      hresetn_rise_time = $realtime;
      hresetn_release = bus_cycle;
    end
  endtask

  // With SMOOTH = 0 a step of the upper sideband moves J_up in one edge. Back-to-back TAP_UP reads
  // straddle that edge, one cycle apart at random, so that some sample at each of the first hclk
  // edges after it.
  task automatic upper_step(int reads);
    transfer_t transfer;
    outcome_t outcome;
    int last_id;
    logic [23:0] upper;

    if (random_below(2) == 1) begin
      transfer = make_transfer(1'b0, ADDR_ID, 32'd0);
      transfer.ours = 1'b0;
      void'(bus_push(transfer));
    end
    for (int index = 0; index < reads; index++) begin
      transfer = make_transfer(1'b0, ADDR_TAP_UP, 32'(random_word()));
      transfer.early_check = 1'b1;
      last_id = bus_push(transfer);
    end
    clk_wait(random_below(6));
    do
      upper = random_tone_bin(9);
    while (upper == held_tone[71:48]);
    held_tone = {upper, held_tone[47:0]};
    bus_wait(last_id, outcome);
  endtask

  task automatic test_status_restart();
    logic [31:0] rdata;
    bit okay;
    int rounds;
    int read_count;
    int samples_before;
    int errors_before;
    int failed_rounds [2];

    // Defaults everywhere but SMOOTH and THRESH, so that a fabric reset changes only those two
    configure(16, 0, 16'h0000, 0, 24'h000001, 2'b11);
    held_tone = {24'h0C0_040, 24'hF80_0A0, 24'h400_100};
    tone_mode = TONE_HOLD;
    clk_wait(40);
    rounds = 48;
    read_count = 0;
    samples_before = early_samples;
    failed_rounds[0] = 0;
    failed_rounds[1] = 0;

    for (int round = 0; round < rounds; round++) begin
      errors_before = errors;
      restart_pulse(round % 2 == 1, round / 2);

      // SMOOTH and THRESH again, then the steps
      hclk_wait(4);
      bus_write(ADDR_SMOOTH, 32'd0);
      bus_write(ADDR_THRESH, 32'd1);
      settle();
      fabric_hold = 1'b0;
      okay = 1'b0;
      for (int attempt = 0; attempt < 20 && !okay; attempt++)
        read_status(ADDR_TAP_UP, rdata, okay);
      if (!okay)
        fail($sformatf("TAP_UP still refused after the restart of round %0d", round));
      for (int step = 0; step < 3; step++) begin
        upper_step(12);
        read_count += 12;
        clk_wait(16);
      end
      failed_rounds[round % 2] += errors > errors_before;
    end

    tone_mode = TONE_OFF;
    clk_wait(20);
    check_taps();
    $display("status restart: %0d rounds, %0d TAP_UP reads judged by their sampling edge, %0d of them within three hclk edges of a change",
             rounds, read_count, early_samples - samples_before);
    $display("status restart: rounds with a mismatch, after hresetn %0d, after rst_n %0d", failed_rounds[0], failed_rounds[1]);
  endtask

  // RUN CONTROL
  initial begin
    test_name = "workload";
    seed = 1;
    depth_option = 16;
    period_ns = 1.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("depth=%d", depth_option));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    for (int warm = 0; warm < 8; warm++)
      void'(random_word());

    errors = 0;
    edge_count = 0;
    limit_ns = (test_name == "fabric_pulse") ? 100000 : 20000;

    clk = 1'b0;
    hclk = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    hresetn_request = 1'b0;
    fft_valid = 1'b0;
    fft_swap = 1'b0;
    fft_data = '0;
    tone_valid = 1'b0;
    tone_data = '0;
    case_west = '0;
    case_east = '0;
    ahb_hsel = 1'b0;
    ahb_hwrite = 1'b0;
    ahb_hready = 1'b1;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    model_depth = 16;
    model_base = 0;
    model_inv_ft = 16'd0;
    model_mu = 4;
    model_thresh = 24'h000400;
    model_est_en = 1'b1;
    model_tap_en = 1'b1;
    for (int set = 0; set < 2; set++)
      for (int index = 0; index < 24; index++)
        model_coef[set][index] = 16'h4000;
    model_active = 1'b0;
    model_armed = 1'b0;
    model_ring = 1'b1;
    fabric_hold = 1'b0;
    factor_change = 1'b0;
    next_base = 0;
    next_inv_ft = 16'd0;
    switch_block = -1;
    reset_history = '0;
    fill = 0;
    accept_count = 0;
    stream_index = 0;
    swap_edge = -1;
    release_edge = -1;
    first_accept_edge = -1;
    was_running = 1'b0;
    rail_high = 0;
    rail_low = 0;
    for (int bin = 0; bin < BLOCK_BINS; bin++) begin
      sum_clips[bin] = '0;
      rail_shown[bin] = '0;
    end
    blocks_checked = 0;
    filled_state = 1'b0;
    filled_changed = 0;
    armed_state = 1'b0;
    armed_changed = 0;
    parity_quiet = 1'b1;
    taps_changed = 0;
    early_reads = 0;
    early_samples = 0;
    for (int index = 0; index < 256; index++)
      tap_history[index] = '0;
    for (int stage = 1; stage <= STAGES; stage++) begin
      pipe[stage].valid = 1'b0;
      pipe[stage].data = '0;
      pipe[stage].result = '0;
      pipe[stage].alternate = '0;
      pipe[stage].candidates = 1'b0;
      pipe[stage].set = 1'b0;
      pipe[stage].block = -1;
      pipe[stage].accept_edge = 0;
    end
    for (int index = 0; index < HISTORY; index++) begin
      block_history[index] = '0;
      block_index_history[index] = -1;
    end
    for (int stage = 0; stage <= 8; stage++) begin
      estimator_valid[stage] = 1'b0;
      estimator_update[stage] = 1'b0;
      estimator_pipe[stage] = '{0, 0, 0, 0, 0};
    end
    for (int part = 0; part < 4; part++) begin
      smooth_state[part] = 0;
      broadcast_tap[part] = 0;
      partition_tap[part] = 0;
      used_tap[part] = 0;
    end
    for (int index = 0; index < 8; index++) begin
      expected_history[index] = pipe[1];
      output_history[index] = '0;
      output_valid_history[index] = 1'b0;
    end
    reset_fabric_copies();
    dsp_view = DSP_RESET;
    for (int part = 0; part < PARTS; part++) begin
      parity_expected[part] = 0;
      for (int offset = 0; offset < 5; offset++)
        latency_offsets[part][offset] = 0;
    end

    traffic_mode = TRAFFIC_OFF;
    tone_mode = TONE_OFF;
    gap_percent = 0;
    gap_period = 2;
    extreme_data = 1'b0;
    rail_data = 1'b0;
    swap_request = 1'b0;
    swap_noise = 1'b0;
    arm_outstanding = 1'b0;
    constant_block = '0;
    held_tone = '0;
    tone_exponent_min = 4;
    tone_side_drop = 3;
    case_blocks = 0;
    case_sent = 0;
    case_mode = 1'b0;
    case_checked = 0;
    case_disagreed = 0;
    checking = 1'b0;
    unknown_until = 0;
    measure_throughput = 1'b0;
    first_valid_edge = -1;
    last_valid_edge = -1;
    valid_edges = 0;
    step_edge = -1;
    step_pending = 1'b0;
    step_seen_edge = -1;
    last_output = '0;
    last_output_known = 1'b0;
    bus_issued = 0;
    address_live = 1'b0;
    data_live = 1'b0;
    bus_ready = 1'b1;
    data_error = 1'b0;
    data_cycles = 0;
    data_seen = '0;
    data_taken = -1;
    data_early = '0;
    data_start = 0;
    bus_cycle = 0;
    channel_sent = -CHANNEL_CYCLES;
    hresetn_release = -1;
    rst_n_release = -1;
    channel_writes = 0;
    busy_writes = 0;
    most_waits = 0;
    reset_cycles = 0;
    bus_checking = 1'b0;
    writes_since_reset = 0;
    cut_transfers = 0;
    master_resets = 0;
    rise_since_edge = 1'b0;
    edges_after_rise = 0;
    port_in_reset = 1'b1;
    fall_edges = 1000000;
    last_hclk_rise = 0;
    dsp_resets = 0;
    swap_moment = 0;
    hresetn_fall_time = 0;
    hresetn_rise_time = 0;
    status_ready_most = 0.0;
    status_refused_most = 0.0;
    status_cases = 0;
    status_ready_edge = 0;
    status_refused_edge = 0;
    for (int edge_index = 0; edge_index < 16; edge_index++) begin
      status_refused_at[edge_index] = 0;
      status_served_at[edge_index] = 0;
    end
    pending_clear_most = 0.0;
    for (int edge_index = 0; edge_index < 3; edge_index++)
      first_at_edge[edge_index] = 0;
    third_taken = 0;
    pending_stuck = 0;
    for (int length = 0; length < 4; length++)
      pulses_of_length[length] = 0;
    for (int index = 0; index < 4096; index++)
      bus_outcome[index].done = 1'b0;

    fork
      forever #(period_ns * 0.5ns) clk = ~clk;
      begin
        #0.37ns;
        forever #1ns hclk = ~hclk;
      end
      begin
        #(limit_ns * 1ns);
        fail($sformatf("watchdog: test %s still running after %0d ns", test_name, limit_ns));
        $display("BENCH FAIL test=%s seed=%0d: watchdog", test_name, seed);
        $fatal(1, "watchdog");
      end
    join_none

    start_up();
    case (test_name)
      "workload": test_workload();
      "tone": test_tone();
      "latency": test_latency();
      "swap": test_swap();
      "swap_writes": test_swap_writes();
      "dsp_reset": test_dsp_reset();
      "fabric_reset": test_fabric_reset();
      "fabric_pulse": test_fabric_pulse();
      "fabric_flight": test_fabric_flight();
      "parity": test_parity();
      "register_port": test_register_port();
      "depth": test_depth();
      "model": test_model_case();
      "status_restart": test_status_restart();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("register port: %0d writes through the channel, %0d waited for it, wait states per write at most %0d",
             channel_writes, busy_writes, most_waits);
    $display("SUMMARY test=%s seed=%0d period_ns=%0.3f: %0d clk edges, %0d output blocks checked, %0d register transfers, %0d errors",
             test_name, seed, period_ns, edge_count, blocks_checked, bus_issued, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL test=%s seed=%0d: %0d errors", test_name, seed, errors);
      $fatal(1, "bench failed");
    end
  end

endmodule
