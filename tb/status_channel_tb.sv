// Reset pulses against the status snapshot channel of the block, judged from inside it.
module status_channel_tb;

  import fdeq_pkg::*;

  localparam int EDGE_BITS = 24 * SPAN;
  localparam int READY_EDGE = 8;        // hclk edge after the last rise from which a DSP read is served
  localparam int GAP_MIN_PS = 30000;
  localparam int GAP_MAX_PS = 37000;
  localparam int STALL_PS = 40000;      // longest time without a load while both resets are high

  typedef enum int {PULSE_HRESETN, PULSE_RST_N} pulse_kind_t;

  // RUN OPTIONS
  string phase_name;
  int seed;
  int pulse_count;
  bit [63:0] random_state;

  // CLOCKS AND RESETS
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  int   hclk_period_ps;
  longint hclk_toggle_ps;   // time of the next hclk transition
  longint hclk_last_ps;     // and of the last

  // BLOCK PORTS
  logic [575:0]         ifft_data;
  logic                 ifft_valid;
  logic [EDGE_BITS-1:0] edge_w_out;
  logic [EDGE_BITS-1:0] edge_e_out;
  logic                 ahb_hsel;
  logic [1:0]           ahb_htrans;
  logic [31:0]          ahb_hwdata;
  logic                 ahb_hreadyout;
  logic                 ahb_hresp;
  logic [31:0]          ahb_hrdata;
  logic [SCAN_TOP-1:0]  scan_out;

  fdeq_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .fft_valid(1'b0),
    .fft_swap(1'b0),
    .fft_data('0),
    .tone_valid(1'b0),
    .tone_data('0),
    .ifft_valid(ifft_valid),
    .ifft_data(ifft_data),
    .edge_w_in('0),
    .edge_e_in('0),
    .edge_w_out(edge_w_out),
    .edge_e_out(edge_e_out),
    .ahb_hsel(ahb_hsel),
    .ahb_hwrite(1'b1),
    .ahb_hready(ahb_hreadyout),
    .ahb_haddr(12'h010),
    .ahb_htrans(ahb_htrans),
    .ahb_hsize(3'd2),
    .ahb_hburst('0),
    .ahb_hprot('0),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // RANDOM NUMBERS
  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #500ps clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    hclk_toggle_ps = 370;
    hclk_last_ps = 0;
    #370ps;
    forever begin
      hclk_toggle_ps = longint'($realtime / 1ps) + hclk_period_ps / 2;
      #((hclk_period_ps / 2) * 1ps) hclk = 1'b1;
      hclk_last_ps = longint'($realtime / 1ps);
      hclk_toggle_ps = hclk_last_ps + hclk_period_ps - hclk_period_ps / 2;
      #((hclk_period_ps - hclk_period_ps / 2) * 1ps) hclk = 1'b0;
      hclk_last_ps = longint'($realtime / 1ps);
    end
  end

  // CHANNEL EVENTS
  // A reload is a clk edge at which the send end takes a new snapshot, a load an hclk edge at which
  // the receive end copies it. A load must come at least two hclk edges after the last reload.
  realtime last_reload;
  realtime last_load;
  realtime hclk_edges [3];
  pulse_kind_t last_rise_kind;
  int      edges_after_rise;
  int      last_refused;       // last edge after the rise at which a DSP read is refused
  bit      group_bad;
  bit      checking;

  int      loads;
  int      early_loads;
  real     load_gap_least_ps;
  real     reload_gap_least_ps;
  int      bad_groups;
  int      groups;
  int      served_most [2];
  int      served_count [2][16];
  int      late_groups;
  int      stalls;
  int      errors;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("MISMATCH at %0t ps: %s", $time, text);
  endfunction

  always @(posedge clk) begin
    if (dut.u_snapshot_send.take === 1'b1) begin
      if (checking && last_load > 0 && ($realtime - last_load) / 1ps < reload_gap_least_ps)
        reload_gap_least_ps = ($realtime - last_load) / 1ps;
      last_reload = $realtime;
    end
  end

  always @(posedge hclk) begin
    bit ready;

    hclk_edges[2] = hclk_edges[1];
    hclk_edges[1] = hclk_edges[0];
    hclk_edges[0] = $realtime;

    if (dut.u_snapshot_receive.take === 1'b1) begin
      if (checking) begin
        loads++;
        if (($realtime - last_reload) / 1ps < load_gap_least_ps)
          load_gap_least_ps = ($realtime - last_reload) / 1ps;
        if (last_reload >= hclk_edges[2]) begin
          early_loads++;
          group_bad = 1'b1;
          if (early_loads <= 5)
            fail($sformatf("hclk copy loaded %0.0f ps after the snapshot was reloaded, less than two hclk cycles",
                           ($realtime - last_reload) / 1ps));
        end
      end
      last_load = $realtime;
    end

    // A read whose address phase ends at this edge is served if the port is out of reset and
    // the DSP domain is ready. Right after rst_n the flag can still show the DSP side as ready.
    if (edges_after_rise < 1000000)
      edges_after_rise++;
    ready = dut.hclk_rst_n === 1'b1 && dut.dsp_ready === 1'b1;
    if (checking && rst_n === 1'b1 && hresetn === 1'b1 && !ready)
      last_refused = edges_after_rise;
  end

  // WRITE CHANNEL
  // Back-to-back INV_FT writes keep a write in every stage of the write channel. An apply must
  // come at least two clk edges after the hclk end loaded the held write, and after each fall of
  // hresetn the DSP end applies exactly the writes sent since. An apply at an edge where the DSP
  // copies are in reset changes nothing and is not counted.
  bit      writing;
  realtime last_send;
  realtime clk_edges [3];
  int      sends;
  int      applies;
  int      applies_total;
  int      early_applies;
  int      extra_applies;
  int      lost_writes;
  real     apply_gap_least_ps;

  always @(negedge hclk) begin
    if (!writing || hresetn !== 1'b1) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
    end else if (ahb_hreadyout === 1'b1) begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwdata = random_word();
    end
  end

  always @(negedge hresetn) begin
    sends = 0;
    applies = 0;
  end

  always @(posedge hclk) begin
    if (dut.u_reg_slave.write_load === 1'b1 && dut.hclk_rst_n === 1'b1) begin
      last_send = $realtime;
      sends++;
    end
  end

  always @(posedge clk) begin
    clk_edges[2] = clk_edges[1];
    clk_edges[1] = clk_edges[0];
    clk_edges[0] = $realtime;
    if (dut.u_cfg_dsp.apply === 1'b1 && dut.fab_rst_n === 1'b1) begin
      applies++;
      applies_total += checking;
      if (checking && ($realtime - last_send) / 1ps < apply_gap_least_ps)
        apply_gap_least_ps = ($realtime - last_send) / 1ps;
      if (checking && last_send >= clk_edges[2]) begin
        early_applies++;
        fail($sformatf("write applied %0.0f ps after the hclk end loaded it", ($realtime - last_send) / 1ps));
      end
      if (checking && applies > sends) begin
        extra_applies++;
        fail($sformatf("write applied that was not sent since hresetn fell (%0d applied, %0d sent)", applies, sends));
      end
    end
  end

  // PULSES
  // A reset edge at the same time as a clock edge has no defined order in the simulator, so it is
  // moved by 1 ps.
  task automatic clear_of_clocks();
    longint now_ps;
    now_ps = longint'($realtime / 1ps);
    while (now_ps % 500 == 0 || now_ps == hclk_toggle_ps || now_ps == hclk_last_ps) begin
      #1ps;
      now_ps = longint'($realtime / 1ps);
    end
  endtask

  task automatic pulse(pulse_kind_t kind, int width_ps);
    clear_of_clocks();
    if (kind == PULSE_HRESETN)
      hresetn = 1'b0;
    else
      rst_n = 1'b0;
    #(width_ps * 1ps);
    clear_of_clocks();
    if (kind == PULSE_HRESETN)
      hresetn = 1'b1;
    else
      rst_n = 1'b1;
    last_rise_kind = kind;
  endtask

  // Edges are counted from the last rise of either reset.
  task automatic track_rise();
    @(posedge rst_n or posedge hresetn);
    edges_after_rise = 0;
    last_refused = 0;
  endtask

  task automatic pulse_group(pulse_kind_t first_kind, int first_width_ps, bit pair, pulse_kind_t second_kind,
                             int second_width_ps, int second_delay_ps);
    realtime group_end;
    int loads_before;
    int window_loads;
    int served_edge;

    group_bad = 1'b0;
    fork
      forever track_rise();
      begin
        pulse(first_kind, first_width_ps);
        if (pair) begin
          #(second_delay_ps * 1ps);
          pulse(second_kind, second_width_ps);
        end
      end
    join_any
    wait (rst_n === 1'b1 && hresetn === 1'b1);
    #0;

    // DSP reads served from the bound on, and the channel keeps running
    group_end = $realtime + 1ps * random_range(GAP_MIN_PS, GAP_MAX_PS);
    loads_before = loads;
    if (writing) begin
      #(group_end - $realtime);
      writing = 1'b0;
      #40ns;
      if (sends != applies) begin
        lost_writes++;
        fail($sformatf("%0d writes sent since hresetn fell, %0d applied", sends, applies));
      end
      writing = 1'b1;
      #(1ps * random_range(5000, 25000));
    end else begin
      #(group_end - $realtime);
    end
    served_edge = last_refused + 1;
    if (served_edge < 16)
      served_count[last_rise_kind][served_edge]++;
    if (served_edge > served_most[last_rise_kind])
      served_most[last_rise_kind] = served_edge;
    if (served_edge > READY_EDGE) begin
      late_groups++;
      fail($sformatf("DSP read refused at hclk edge %0d after %s rose", last_refused, last_rise_kind.name()));
    end
    window_loads = loads - loads_before;
    if (window_loads == 0 || $realtime - last_load > STALL_PS * 1ps) begin
      stalls++;
      fail($sformatf("status channel stopped after %s rose", last_rise_kind.name()));
    end
    disable fork;
    groups++;
    bad_groups += group_bad;
  endtask

  function automatic int spread_width(pulse_kind_t kind);
    return (kind == PULSE_HRESETN) ? random_range(10, 5000) : random_range(10, 8000);
  endfunction

  task automatic run_phase(string name);
    pulse_kind_t kind;
    pulse_kind_t second;

    for (int index = 0; index < pulse_count; index++) begin
      case (name)
        "hresetn_300": begin
          hclk_period_ps = 2010;
          pulse_group(PULSE_HRESETN, 300, 1'b0, PULSE_HRESETN, 0, 0);
        end
        "rst_n_1ns": begin
          hclk_period_ps = 2010;
          pulse_group(PULSE_RST_N, 1000, 1'b0, PULSE_RST_N, 0, 0);
        end
        "hresetn_spread": begin
          hclk_period_ps = random_range(1905, 2105);
          pulse_group(PULSE_HRESETN, spread_width(PULSE_HRESETN), 1'b0, PULSE_HRESETN, 0, 0);
        end
        "rst_n_spread": begin
          hclk_period_ps = random_range(1905, 2105);
          pulse_group(PULSE_RST_N, spread_width(PULSE_RST_N), 1'b0, PULSE_RST_N, 0, 0);
        end
        "write_channel": begin
          hclk_period_ps = random_range(1905, 2105);
          writing = 1'b1;
          kind = pulse_kind_t'(random_range(0, 3) == 0);
          pulse_group(kind, spread_width(kind), 1'b0, kind, 0, 0);
        end
        default: begin
          hclk_period_ps = random_range(1905, 2105);
          kind = pulse_kind_t'(random_range(0, 1));
          second = pulse_kind_t'(random_range(0, 1));
          pulse_group(kind, spread_width(kind), 1'b1, second, spread_width(second), random_range(0, 10000));
        end
      endcase
    end
  endtask

  function automatic void report(string name);
    string text;
    string rise_name;
    $display("status channel %s: %0d pulse groups, %0d left the channel out of step, %0d loads checked, %0d within two hclk cycles of a reload",
             name, groups, bad_groups, loads, early_loads);
    $display("status channel %s: closest load after a reload %0.0f ps, closest reload after a load %0.0f ps",
             name, load_gap_least_ps, reload_gap_least_ps);
    for (int kind = 0; kind < 2; kind++) begin
      text = "";
      for (int edge_index = 1; edge_index < 16; edge_index++) begin
        if (served_count[kind][edge_index] > 0)
          text = {text, $sformatf(" %0d:%0d", edge_index, served_count[kind][edge_index])};
      end
      rise_name = (kind == 0) ? "hresetn" : "rst_n";
      if (text != "")
        $display("status channel %s: last rise on %s, DSP reads served from hclk edge%s, at most edge %0d",
                 name, rise_name, text, served_most[kind]);
    end
    $display("status channel %s: %0d groups late for edge %0d, %0d stalls", name, late_groups, READY_EDGE, stalls);
    if (name == "write_channel")
      $display("write channel: %0d writes applied, closest apply after a send %0.0f ps, %0d applied early, %0d applied unsent, %0d groups with a write lost",
               applies_total, apply_gap_least_ps, early_applies, extra_applies, lost_writes);
  endfunction

  function automatic void clear_figures();
    groups = 0;
    bad_groups = 0;
    loads = 0;
    early_loads = 0;
    load_gap_least_ps = 1.0e9;
    reload_gap_least_ps = 1.0e9;
    late_groups = 0;
    stalls = 0;
    early_applies = 0;
    applies_total = 0;
    extra_applies = 0;
    lost_writes = 0;
    apply_gap_least_ps = 1.0e9;
    for (int kind = 0; kind < 2; kind++) begin
      served_most[kind] = 0;
      for (int edge_index = 0; edge_index < 16; edge_index++)
        served_count[kind][edge_index] = 0;
    end
  endfunction

  // RUN CONTROL
  initial begin
    string phases [6];
    int failed_phases;

    phase_name = "all";
    seed = 1;
    pulse_count = 2000;
    void'($value$plusargs("phase=%s", phase_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pulses=%d", pulse_count));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    for (int warm = 0; warm < 8; warm++)
      void'(random_word());

    phases = '{"hresetn_300", "rst_n_1ns", "hresetn_spread", "rst_n_spread", "pairs", "write_channel"};
    errors = 0;
    failed_phases = 0;
    checking = 1'b0;
    hclk_period_ps = 2010;
    writing = 1'b0;
    last_send = 0;
    sends = 0;
    applies = 0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = '0;
    for (int index = 0; index < 3; index++)
      clk_edges[index] = 0;
    last_reload = 0;
    last_load = 0;
    last_rise_kind = PULSE_HRESETN;
    edges_after_rise = 1000000;
    last_refused = 0;
    for (int index = 0; index < 3; index++)
      hclk_edges[index] = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #40ns;
    rst_n = 1'b1;
    hresetn = 1'b1;
    #60ns;

    if (phase_name != "all" && !(phase_name inside {phases}))
      fail($sformatf("unknown phase %s", phase_name));

    for (int index = 0; index < 6; index++) begin
      if (phase_name != "all" && phase_name != phases[index])
        continue;
      clear_figures();
      checking = 1'b1;
      run_phase(phases[index]);
      checking = 1'b0;
      writing = 1'b0;
      report(phases[index]);
      if (bad_groups > 0 || early_loads > 0 || late_groups > 0 || stalls > 0
          || early_applies > 0 || extra_applies > 0 || lost_writes > 0)
        failed_phases++;
    end

    if (errors == 0 && failed_phases == 0) begin
      $display("STATUS CHANNEL PASS seed=%0d", seed);
      $finish;
    end else begin
      $display("STATUS CHANNEL FAIL seed=%0d: %0d phases failed, %0d errors", seed, failed_phases, errors);
      $fatal(1, "status channel failed");
    end
  end

endmodule
