// ============================================================================
// bsd_lane_tb.sv  Self-checking testbench of the probe lane
// ============================================================================

`timescale 1ns/1ps

module bsd_lane_tb;

  import bsd_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int      MAX_LINES      = 262144;
  localparam int      MAX_REPORTS    = 512;
  localparam int      CFG_WORDS      = 64;
  localparam realtime NARROW_PERIOD  = 1.333333;
  localparam realtime TCLK_PERIOD    = 10.0;
  localparam realtime PRE_EDGE       = 0.05;
  localparam realtime RESET_LENGTH   = 64 * NARROW_PERIOD;
  localparam int      DRAIN_CYCLES   = 400;
  localparam int      REPORT_BUDGET  = 80;
  localparam int      SEARCH_WINDOW  = 40;

  // configuration word positions in the case file
  localparam int CFG_RATE_MODE  = 0;
  localparam int CFG_SPACING    = 1;
  localparam int CFG_THRESHOLD  = 2;
  localparam int CFG_ENABLE     = 3;
  localparam int CFG_RECORD     = 4;
  localparam int CFG_CENTER     = 20;
  localparam int CFG_TIME_START = 38;
  localparam int CFG_CYCLES     = 39;
  localparam int CFG_MARK       = 42;

  // link policies
  localparam int READY_HIGH     = 0;
  localparam int READY_LOW      = 1;
  localparam int READY_RANDOM   = 2;
  localparam int READY_TOGGLE   = 3;
  localparam int READY_SCHEDULE = 4;

  // tap signs e_1 to e_25 of the SOF field, first transmitted first
  localparam int SOF_SIGN [25] = '{-1, -1, -1, -1,  1,  1,  1,  1, -1,  1,  1,  1, -1,
                                    1,  1, -1, -1,  1, -1, -1,  1, -1,  1,  1, -1};

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                   clk_wide      = 1'b0;
  logic                   clk_narrow    = 1'b0;
  logic                   tclk          = 1'b0;
  logic                   rst_n         = 1'b0;
  logic                   clk_sel       = 1'b0;
  logic                   clk_ack;
  logic [1:0]             probe_valid   = '0;
  logic [15:0]            probe_i       = '0;
  logic [15:0]            probe_q       = '0;
  logic                   rpt_valid;
  logic                   rpt_ready     = 1'b0;
  logic [RPT_W-1:0]       rpt_data;
  logic [31:0]            time_now      = '0;
  logic                   cfg_rate_mode = 1'b0;
  logic [1:0]             cfg_enable    = '0;
  typedef logic [3*NUM_HYP-1:0] spacing_t;

  logic [3*NUM_HYP-1:0]   cfg_spacing   = '0;
  logic [3:0]             cfg_threshold = '0;
  logic [15:0]            cfg_record    = '0;
  logic [31:0]            cfg_center    = '0;
  logic                   test_mode     = 1'b0;
  logic                   scan_en       = 1'b0;
  logic [1:0]             scan_in       = '0;
  logic [1:0]             scan_out;

  bsd_lane dut (
    .clk_wide      (clk_wide),
    .clk_narrow    (clk_narrow),
    .tclk          (tclk),
    .rst_n         (rst_n),
    .clk_sel       (clk_sel),
    .clk_ack       (clk_ack),
    .probe_valid   (probe_valid),
    .probe_i       (probe_i),
    .probe_q       (probe_q),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .time_now      (time_now),
    .cfg_rate_mode (cfg_rate_mode),
    .cfg_enable    (cfg_enable),
    .cfg_spacing   (cfg_spacing),
    .cfg_threshold (cfg_threshold),
    .cfg_record    (cfg_record),
    .cfg_center    (cfg_center),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string       test_name       = "workload";
  int          errors          = 0;
  realtime     wide_period     = 0.888889;
  realtime     narrow_phase    = 0.0;
  bit          wide_running    = 1'b1;
  bit          narrow_running  = 1'b1;
  bit          tclk_running    = 1'b1;
  bit          lane_on_narrow  = 1'b0;
  bit          ticks_on        = 1'b0;
  int unsigned cycle_count     = 0;
  int          time_step       = 2;
  logic [31:0] bench_time      = '0;

  // case feed
  bit          feeding         = 1'b0;
  bit          feed_hold       = 1'b0;
  bit          random_traffic  = 1'b0;
  int          line_index      = 0;
  int          garbage_cycles  = 0;
  int          samples_fed [2] = '{0, 0};

  // link
  int          ready_policy    = READY_HIGH;
  bit          ready_toggle    = 1'b0;
  bit          link_checks     = 1'b0;
  bit          last_valid      = 1'b0;
  bit          last_ready      = 1'b0;
  logic [RPT_W-1:0] last_data  = '0;
  bit          reset_seen      = 1'b0;
  int          taken_count     = 0;
  int          taken_cycle [MAX_REPORTS];
  int          hold_first      = 0;
  int          hold_last       = -1;
  int          expected_line [MAX_REPORTS];

  // latency
  bit          check_latency   = 1'b0;
  int          latency_max     = -1;

  // reports against the frames sent
  bit          check_standard  = 1'b0;
  bit          check_length    = 1'b0;
  bit          check_angle     = 1'b0;
  int          ideal_misses    = 0;

  // probe 1 reports after a change of its record
  bit          probe1_watch    = 1'b0;
  int          probe1_count    = 0;
  logic [RPT_W-1:0] probe1_report = '0;

  event        cycle_done;

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0]      case_cfg   [CFG_WORDS];
  logic [271:0]     case_lines [MAX_LINES];
  logic [111:0]     case_rpt   [MAX_REPORTS];
  logic [12:0]      case_ideal [MAX_REPORTS];
  int               case_cycles       = 0;
  int               case_report_count = 0;
  int               case_ideal_count  = 0;
  logic [31:0]      case_time_start   = '0;

  // scoreboard, filled from the case and edited by the tests
  logic [RPT_W-1:0] expected        [MAX_REPORTS];
  bit               expected_skip   [MAX_REPORTS];
  int               expected_count  = 0;
  int               expected_next   = 0;

  // valid samples of each probe, for the bench's own correlation
  logic [7:0]       sample_i    [2][MAX_LINES];
  logic [7:0]       sample_q    [2][MAX_LINES];
  int               sample_line [2][MAX_LINES];
  int               line_sample [2][MAX_LINES];
  int               sample_count [2] = '{0, 0};

  // ==========================================================================
  // Messages
  // ==========================================================================

  task automatic fail(input string message);
    errors++;
    $display("[%0t] CHECK FAILED (%s, cycle %0d): %s", $time, test_name, cycle_count, message);
    $error("%s", message);
  endtask

  task automatic note(input string message);
    $display("[%0t] %s: %s", $time, test_name, message);
  endtask

  function automatic string report_text(input logic [RPT_W-1:0] r);
    return $sformatf("probe %0d mode %0d kind %0d lost %0d len %0d spc %0d ang %0d rate %0d int %0d time %0d rec %0d ctr %0d",
                     r[0], r[1], r[2], r[3], r[7:4], r[10:8], $signed(r[18:11]), r[34:19],
                     r[54:35], r[86:55], r[94:87], r[110:95]);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Each generator raises a tick PRE_EDGE before its rising edge. The bench
  // drives and samples the lane at that tick, so nothing races the gated
  // clocks inside the mux.
  event wide_tick;
  event narrow_tick;

  initial begin : wide_generator
    realtime rise;
    #0.001;
    rise = 0.0;
    forever begin
      rise = rise + wide_period;
      #(rise - wide_period / 2.0 - $realtime);
      clk_wide = 1'b0;
      #(rise - PRE_EDGE - $realtime);
      if (wide_running) begin
        -> wide_tick;
      end
      #(rise - $realtime);
      if (wide_running) begin
        clk_wide = 1'b1;
      end
    end
  end

  initial begin : narrow_generator
    realtime rise;
    #0.001;
    rise = narrow_phase;
    forever begin
      rise = rise + NARROW_PERIOD;
      #(rise - NARROW_PERIOD / 2.0 - $realtime);
      clk_narrow = 1'b0;
      #(rise - PRE_EDGE - $realtime);
      if (narrow_running) begin
        -> narrow_tick;
      end
      #(rise - $realtime);
      if (narrow_running) begin
        clk_narrow = 1'b1;
      end
    end
  end

  initial begin : tclk_generator
    #0;
    forever begin
      #(TCLK_PERIOD / 2.0);
      tclk = 1'b0;
      #(TCLK_PERIOD / 2.0);
      if (tclk_running) begin
        tclk = 1'b1;
      end
    end
  end

  always @(wide_tick) begin
    if (ticks_on && !lane_on_narrow) begin
      lane_cycle();
    end
  end

  always @(narrow_tick) begin
    if (ticks_on && lane_on_narrow) begin
      lane_cycle();
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(cycle_done);
  endtask

  // ==========================================================================
  // Case loading
  // ==========================================================================

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string stem;
    stem = {"tests/cases/", name};
    foreach (case_cfg[i]) case_cfg[i] = '0;
    foreach (case_rpt[i]) case_rpt[i] = {1'b1, 111'd0};
    foreach (case_ideal[i]) case_ideal[i] = {1'b1, 12'd0};

    // A gated case leaves its idle lines out of the file, so they must
    // read as zero here.
    foreach (case_lines[i]) case_lines[i] = '0;
    if (!file_exists({stem, ".cfg"}) || !file_exists({stem, ".in.hex"}) || !file_exists({stem, ".rpt.hex"})) begin
      fail($sformatf("case files of %s are missing", name));
      return;
    end
    $readmemh({stem, ".cfg"}, case_cfg);
    $readmemh({stem, ".in.hex"}, case_lines);
    $readmemh({stem, ".rpt.hex"}, case_rpt);
    if ((case_cfg[CFG_SPACING] >> (3 * NUM_HYP)) != '0) begin
      fail($sformatf("case %s sets spacing fields beyond %0d hypotheses", name, NUM_HYP));
    end
    case_cycles = int'(case_cfg[CFG_CYCLES]);
    case_time_start = case_cfg[CFG_TIME_START];
    case_report_count = 0;
    while (case_report_count < MAX_REPORTS && case_rpt[case_report_count][111] == 1'b0) begin
      case_report_count++;
    end
    case_ideal_count = 0;
    if (file_exists({stem, ".ideal.hex"})) begin
      $readmemh({stem, ".ideal.hex"}, case_ideal);
      while (case_ideal_count < MAX_REPORTS && case_ideal[case_ideal_count][12] == 1'b0) begin
        case_ideal_count++;
      end
    end
    if (case_cycles <= 0 || case_cycles > MAX_LINES) begin
      fail($sformatf("case %s gives %0d cycles", name, case_cycles));
      case_cycles = 0;
    end
    index_samples();
    note($sformatf("case %s: %0d cycles, %0d reports of lane 0, rate mode %0d",
                   name, case_cycles, case_report_count, case_cfg[CFG_RATE_MODE][0]));
  endtask

  function automatic logic [16:0] line_probe(input int line, input int p);
    return case_lines[line][17 * p +: 17];
  endfunction

  task automatic index_samples();
    logic [16:0] sample;
    for (int p = 0; p < 2; p++) begin
      sample_count[p] = 0;
      for (int line = 0; line < case_cycles; line++) begin
        sample = line_probe(line, p);
        line_sample[p][line] = -1;
        if (sample[16]) begin
          sample_i[p][sample_count[p]] = sample[15:8];
          sample_q[p][sample_count[p]] = sample[7:0];
          sample_line[p][sample_count[p]] = line;
          line_sample[p][line] = sample_count[p];
          sample_count[p]++;
        end
      end
    end
  endtask

  task automatic expect_case_reports();
    expected_count = case_report_count;
    expected_next = 0;
    for (int k = 0; k < expected_count; k++) begin
      expected[k] = case_rpt[k][RPT_W-1:0];
      expected_skip[k] = 1'b0;
    end
  endtask

  task automatic apply_case_config();
    cfg_rate_mode = case_cfg[CFG_RATE_MODE][0];
    cfg_spacing   = case_cfg[CFG_SPACING][3*NUM_HYP-1:0];
    cfg_threshold = case_cfg[CFG_THRESHOLD][3:0];
    cfg_enable    = case_cfg[CFG_ENABLE][1:0];
    cfg_record    = {case_cfg[CFG_RECORD + 1][7:0], case_cfg[CFG_RECORD][7:0]};
    cfg_center    = {case_cfg[CFG_CENTER + 1][15:0], case_cfg[CFG_CENTER][15:0]};
  endtask

  // line of the case whose driven time equals a report time
  function automatic int time_line(input logic [31:0] t);
    int offset;
    offset = int'(t - case_time_start);
    if (offset % time_step != 0) begin
      return -1 << 30;
    end
    return offset / time_step;
  endfunction

  // ==========================================================================
  // Per-cycle drive and sample
  // ==========================================================================

  function automatic bit ready_value();
    case (ready_policy)
      READY_HIGH:     return 1'b1;
      READY_LOW:      return 1'b0;
      READY_RANDOM:   return 1'($urandom_range(0, 1));
      READY_TOGGLE:   return ready_toggle;
      READY_SCHEDULE: return schedule_ready();
      default:        return 1'b1;
    endcase
  endfunction

  // Link pattern of the back-pressure runs, by line of the case. Around
  // each expected report the pattern is random, toggling or mostly low in
  // turn; the hold window, placed by the test, keeps ready low.
  function automatic bit schedule_ready();
    int region;
    if (!feeding) begin
      return 1'b1;
    end
    if (line_index >= hold_first && line_index <= hold_last) begin
      return 1'b0;
    end
    if (line_index > hold_last && line_index <= hold_last + 16) begin
      return 1'b1;
    end
    region = 0;
    while (region < expected_count && expected_line[region] + 2 * REPORT_BUDGET < line_index) begin
      region++;
    end
    case (region % 3)
      0:       return 1'($urandom_range(0, 1));
      1:       return ready_toggle;
      default: return ($urandom_range(0, 9) == 0);
    endcase
  endfunction

  task automatic lane_cycle();
    bit valid_now;
    bit ready_now;
    logic [RPT_W-1:0] data_now;
    logic [16:0] sample [2];

    cycle_count++;
    ready_toggle = !ready_toggle;

    // link, as seen at this edge
    valid_now = (rpt_valid === 1'b1);
    data_now = rpt_data;
    ready_now = ready_value();
    rpt_ready = ready_now;
    if (link_checks) begin
      if (rpt_valid !== 1'b0 && rpt_valid !== 1'b1) begin
        fail("rpt_valid is unknown");
      end
      if (last_valid && !last_ready && !reset_seen) begin
        if (!valid_now) begin
          fail("rpt_valid fell before the report was taken");
        end else if (data_now !== last_data) begin
          fail("rpt_data changed while the report waited for rpt_ready");
        end
      end
      if (valid_now && ready_now) begin
        take_report(data_now);
      end
    end
    last_valid = valid_now;
    last_ready = ready_now;
    last_data = data_now;
    reset_seen = 1'b0;

    // probes
    bench_time = bench_time + 32'(time_step);
    if (feeding && feed_hold) begin
      // case held for a clock switch
      bench_time = case_time_start + 32'(line_index * time_step);
      probe_valid = '0;
    end else if (feeding) begin
      bench_time = case_time_start + 32'(line_index * time_step);
      sample[0] = line_probe(line_index, 0);
      sample[1] = line_probe(line_index, 1);
      for (int p = 0; p < 2; p++) begin
        if (sample[p][16] && cfg_enable[p]) begin
          samples_fed[p]++;
        end
      end
      probe_valid = {sample[1][16], sample[0][16]};
      probe_i = {sample[1][15:8], sample[0][15:8]};
      probe_q = {sample[1][7:0], sample[0][7:0]};
      line_index++;
      if (line_index >= case_cycles) begin
        feeding = 1'b0;
      end
    end else if (random_traffic || garbage_cycles > 0) begin
      probe_valid = 2'($urandom);
      probe_i = 16'($urandom);
      probe_q = 16'($urandom);
      if (garbage_cycles > 0) begin
        garbage_cycles--;
      end
    end else begin
      probe_valid = '0;
      probe_i = '0;
      probe_q = '0;
    end
    time_now = bench_time;

    -> cycle_done;
  endtask

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  task automatic take_report(input logic [RPT_W-1:0] r);
    if (taken_count < MAX_REPORTS) begin
      taken_cycle[taken_count] = int'(cycle_count);
    end
    taken_count++;
    if (probe1_watch && r[0] == 1'b1) begin
      probe1_count++;
      if (probe1_count == 1) begin
        probe1_report = r;
      end
      note($sformatf("probe 1 after its change: %s", report_text(r)));
      if (r[94:87] !== cfg_record[15:8] || r[110:95] !== cfg_center[31:16]) begin
        fail($sformatf("probe 1 report carries record %0d center %0d, not the new %0d and %0d",
                       r[94:87], r[110:95], cfg_record[15:8], cfg_center[31:16]));
      end
      if (check_latency) begin
        measure_latency(r);
      end
      return;
    end
    while (expected_next < expected_count && expected_skip[expected_next]) begin
      expected_next++;
    end
    if (expected_next >= expected_count) begin
      fail($sformatf("report taken beyond the %0d expected: %s", expected_count, report_text(r)));
      return;
    end
    if (r !== expected[expected_next]) begin
      fail($sformatf("report %0d differs\n    got      %s\n    expected %s",
                     expected_next, report_text(r), report_text(expected[expected_next])));
    end else begin
      note($sformatf("report %0d matches: %s", expected_next, report_text(r)));
    end
    if (check_latency) begin
      measure_latency(r);
    end
    if (check_standard) begin
      check_standard_sof(r);
    end
    if (check_length || check_angle) begin
      check_ideal(r, expected_next);
    end
    expected_next++;
  endtask

  task automatic check_all_taken();
    int remaining;
    remaining = 0;
    for (int k = expected_next; k < expected_count; k++) begin
      if (!expected_skip[k]) begin
        remaining++;
      end
    end
    if (remaining != 0) begin
      fail($sformatf("%0d expected reports never came (next is %0d: %s)", remaining, expected_next,
                     report_text(expected[expected_next])));
    end else begin
      note($sformatf("all %0d expected reports taken exactly once", expected_next));
    end
  endtask

  // ==========================================================================
  // Peak latency from the bench's own correlation
  // ==========================================================================

  function automatic int cut4(input logic [7:0] v);
    return int'($signed(v[7:4]));
  endfunction

  function automatic int round_sat3(input int p);
    int r;
    r = (p + 16) >>> 5;
    if (r > 3) r = 3;
    if (r < -4) r = -4;
    return r;
  endfunction

  function automatic int magnitude_at(input int p, input int n, input int spacing);
    int ci;
    int cq;
    if (!correlation_at(p, n, spacing, ci, cq)) begin
      return -1;
    end
    return (ci < 0 ? -ci : ci) + (cq < 0 ? -cq : cq);
  endfunction

  function automatic bit correlation_at(input int p, input int n, input int spacing,
                                        output int ci, output int cq);
    int m;
    int a;
    int b;
    int c;
    int d;
    int product_i;
    int product_q;
    int sign;
    ci = 0;
    cq = 0;
    if (n - 25 * spacing < 0) begin
      return 1'b0;
    end
    for (int k = 0; k < 25; k++) begin
      m = n - k * spacing;
      a = cut4(sample_i[p][m]);
      b = cut4(sample_q[p][m]);
      c = cut4(sample_i[p][m - spacing]);
      d = cut4(sample_q[p][m - spacing]);
      product_i = round_sat3(a * c + b * d);
      product_q = round_sat3(b * c - a * d);
      sign = SOF_SIGN[24 - k];
      ci += sign * product_q;
      cq -= sign * product_i;
    end
    return 1'b1;
  endfunction

  // The SOF's last symbol is taken as the first maximum of the correlation
  // of the reported spacing within SEARCH_WINDOW lines before the time stamp.
  task automatic measure_latency(input logic [RPT_W-1:0] r);
    int p;
    int spacing;
    int stamp_line;
    int best;
    int best_line;
    int n;
    int magnitude;
    int latency;
    p = int'(r[0]);
    spacing = int'(r[10:8]);
    stamp_line = time_line(r[86:55]);
    if (stamp_line < 0 || stamp_line >= case_cycles + DRAIN_CYCLES) begin
      fail($sformatf("report time %0d is off the driven time base", r[86:55]));
      return;
    end
    best = -1;
    best_line = -1;
    for (int line = stamp_line - SEARCH_WINDOW; line <= stamp_line; line++) begin
      if (line >= 0 && line < case_cycles) begin
        n = line_sample[p][line];
        if (n >= 0) begin
          magnitude = magnitude_at(p, n, spacing);
          if (magnitude > best) begin
            best = magnitude;
            best_line = line;
          end
        end
      end
    end
    if (best <= 0) begin
      fail($sformatf("no correlation peak before report time %0d", r[86:55]));
      return;
    end
    latency = stamp_line - best_line;
    if (latency > latency_max) latency_max = latency;
    if (latency != PEAK_LATENCY) begin
      fail($sformatf("peak latency %0d cycles (SOF end at line %0d, magnitude %0d, stamp line %0d)",
                     latency, best_line, best, stamp_line));
    end
  endtask

  // ==========================================================================
  // Reports against the frames sent
  // ==========================================================================

  // A noiseless SOF at zero offset held at +-3 after the cut: every tap
  // adds one quarter turn, so C = (25, 0) at the SOF end and every angle,
  // pilot angles included, is 0.
  task automatic check_standard_sof(input logic [RPT_W-1:0] r);
    int p;
    int n;
    int ci;
    int cq;
    int stamp_line;
    p = int'(r[0]);
    stamp_line = time_line(r[86:55]);
    if ($signed(r[18:11]) != 0) begin
      fail($sformatf("angle %0d for a SOF at zero offset: %s", $signed(r[18:11]), report_text(r)));
    end
    if (stamp_line - PEAK_LATENCY < 0 || stamp_line - PEAK_LATENCY >= case_cycles) begin
      fail($sformatf("report time %0d is off the case", r[86:55]));
      return;
    end
    n = line_sample[p][stamp_line - PEAK_LATENCY];
    if (n < 0 || !correlation_at(p, n, int'(r[10:8]), ci, cq)) begin
      fail($sformatf("no sample at the SOF end of %s", report_text(r)));
    end else if (ci != 25 || cq != 0) begin
      fail($sformatf("C = (%0d, %0d) at the SOF end, not (25, 0)", ci, cq));
    end else begin
      note($sformatf("probe %0d: C = (25, 0) at line %0d, angle 0", p, stamp_line - PEAK_LATENCY));
    end
  endtask

  // Each line of the ideal file holds the length index sent and the angle
  // that pilot windows placed from I and L_k without truncation give. A
  // miss is counted and the test fails once at its end, because the first
  // $error ends a Verilator run and the later reports would go unchecked.
  task automatic check_ideal(input logic [RPT_W-1:0] r, input int index);
    int angle;
    int ideal_angle;
    int difference;
    if (index >= case_ideal_count) begin
      fail($sformatf("no ideal line for report %0d", index));
      return;
    end
    if (check_length && r[7:4] !== case_ideal[index][11:8]) begin
      ideal_misses++;
      note($sformatf("MISS: probe %0d reported length %0d for frames of length %0d",
                     r[0], r[7:4], case_ideal[index][11:8]));
    end
    if (check_angle) begin
      angle = int'($signed(r[18:11]));
      ideal_angle = int'($signed(case_ideal[index][7:0]));
      difference = angle - ideal_angle;
      if (difference > 128) difference -= 256;
      if (difference < -128) difference += 256;
      if (difference > 1 || difference < -1) begin
        ideal_misses++;
        note($sformatf("MISS: probe %0d %s angle %0d, %0d with exact pilot windows",
                       r[0], r[2] ? "refined" : "first", angle, ideal_angle));
      end
    end
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic assert_reset(input realtime length);
    rst_n = 1'b0;
    #0.001;
    if (rpt_valid !== 1'b0) begin
      fail("rpt_valid did not fall with rst_n");
    end
    #(length - 0.002);
    if (clk_ack !== 1'b0 && !test_mode) begin
      fail("clk_ack is not wide at the end of rst_n");
    end
    #0.001;
    rst_n = 1'b1;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    clk_sel = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    rpt_ready = 1'b0;
    #(RESET_LENGTH + 2.0);
    if (clk_ack !== 1'b0) begin
      fail("clk_ack is not wide at the end of rst_n");
    end
    rst_n = 1'b1;
    ticks_on = 1'b1;
    wait_cycles(8);
  endtask

  // Narrow cases switch the mux before the case starts, with no traffic.
  task automatic select_rate(input bit narrow);
    int waited;
    if (clk_sel == narrow && lane_on_narrow == narrow) begin
      return;
    end
    clk_sel = narrow;
    waited = 0;
    while (clk_ack !== narrow && waited < 200) begin
      #(NARROW_PERIOD);
      waited++;
    end
    if (clk_ack !== narrow) begin
      fail($sformatf("clk_ack did not follow clk_sel = %0d", narrow));
    end
    lane_on_narrow = narrow;
    time_step = narrow ? 3 : 2;
    wait_cycles(4);
  endtask

  // A switch in traffic is run as the top runs it. The link is closed and
  // the probes carry no valid sample until the new clock runs, because
  // samples presented during the switch are not guaranteed to be processed.
  // The case stands still meanwhile, with time_now at its next line.
  task automatic switch_lane_clock(input bit narrow);
    int    saved_policy;
    int    waited;
    string clock_name;
    clock_name = narrow ? "clk_narrow" : "clk_wide";
    saved_policy = ready_policy;
    ready_policy = READY_LOW;
    feed_hold = 1'b1;
    wait_cycles(16);

    clk_sel = narrow;
    waited = 0;
    while (clk_ack !== narrow && waited < 2000) begin
      #(0.1);
      waited++;
    end
    if (clk_ack !== narrow) begin
      fail($sformatf("clk_ack did not follow clk_sel = %0d in traffic", narrow));
    end
    lane_on_narrow = narrow;
    wait_cycles(4);

    ready_policy = saved_policy;
    feed_hold = 1'b0;
    note($sformatf("lane clock switched to %s at line %0d within %0.1f ns", clock_name, line_index,
                   waited * 0.1));
  endtask

  task automatic wait_line(input int line);
    while (feeding && line_index < line) begin
      wait_cycles(1);
    end
  endtask

  task automatic start_case();
    apply_case_config();
    select_rate(case_cfg[CFG_RATE_MODE][0]);
    wait_cycles(4);
    samples_fed[0] = 0;
    samples_fed[1] = 0;
    line_index = 0;
    feeding = 1'b1;
  endtask

  task automatic finish_case();
    while (feeding) begin
      wait_cycles(1);
    end
    ready_policy = READY_HIGH;
    wait_cycles(DRAIN_CYCLES);
  endtask

  task automatic run_case_compared(input string name, input bit latency = 1'b1);
    load_case(name);
    expect_case_reports();
    link_checks = 1'b1;
    check_latency = latency;
    start_case();
    finish_case();
    check_all_taken();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    real throughput;
    run_case_compared("all_lanes");
    if (case_cycles > 0) begin
      throughput = 2.0 * real'(samples_fed[0] < samples_fed[1] ? samples_fed[0] : samples_fed[1])
                   / real'(case_cycles);
      $display("FIGURE samples_per_lane_cycle %0.3f", throughput);
      if (throughput < 2.0) begin
        fail($sformatf("lane throughput %0.3f samples per cycle is below 2", throughput));
      end
    end
    if (latency_max >= 0) begin
      $display("FIGURE peak_latency_cycles %0d", latency_max);
    end else begin
      fail("no report to measure the peak latency");
    end
  endtask

  // Each case restarts both probes with its own spacings, so the second
  // case needs no reset.
  // sof_standard and pilot_scrambled send noiseless frames at zero offset,
  // so every angle, the refined ones from the pilots included, is 0. The
  // frames of pilot_scrambled are scrambled after the PLHEADER as EN 302
  // 307-1 sends them (section 5.5.4, code 0).
  task automatic test_sof_basic();
    run_case_compared("sof_basic");
    run_case_compared("wide_spacing");
    check_standard = 1'b1;
    run_case_compared("sof_standard");
    run_case_compared("pilot_scrambled");
    check_standard = 1'b0;
  endtask

  // foreign_peak: a lone SOF of the other hypothesis between two frames of
  // a locked probe, which the tracker must ignore. six_second: S = 6 on the
  // second hypothesis of probe 1.
  task automatic test_mixed_hyp();
    run_case_compared("mixed_hyp");
    run_case_compared("narrow_spacing");
    run_case_compared("frame_miss");
    run_case_compared("foreign_peak", 1'b0);
    run_case_compared("six_second");
  endtask

  // Reports on noise at T = 15 come from false peaks a legal length apart
  // and must match the model's. A noise peak has no single maximum in the
  // window that the latency check searches, so that check is left out.
  task automatic test_noise_only();
    int taken_before;
    run_case_compared("noise_only");
    if (taken_count != 0) begin
      fail($sformatf("%0d reports on noise alone", taken_count));
    end
    taken_before = taken_count;
    run_case_compared("noise_default", 1'b0);
    note($sformatf("%0d reports on noise alone at the default threshold", taken_count - taken_before));
  endtask

  // Frames 1% off S = 2 samples per symbol, short 16APSK without and with
  // pilots, then frames with pilots whose PLS code is never valid, so that
  // the flag reads as unknown while both lengths of the pair fit. Every
  // report must carry the length that was sent.
  task automatic test_period();
    check_length = 1'b1;
    run_case_compared("period_short");
    run_case_compared("period_long");
    run_case_compared("pls_missing");
    check_length = 1'b0;
    if (ideal_misses != 0) begin
      fail($sformatf("%0d of %0d reports carry a length other than the one sent", ideal_misses, taken_count));
    end
  endtask

  // Normal QPSK with pilots, samples only around each SOF and the last
  // pilot block. The refined angle must be within 1 of the one that exact
  // pilot windows give.
  task automatic test_normal_pilots();
    check_length = 1'b1;
    check_angle = 1'b1;
    run_case_compared("normal_pilots");
    check_length = 1'b0;
    check_angle = 1'b0;
    if (ideal_misses != 0) begin
      fail($sformatf("%0d of %0d reports differ from the ideal estimator", ideal_misses, taken_count));
    end
  endtask

  // Ready is random, toggling and mostly low around the first reports. Four
  // reports, the latest four that follow the report before them by three
  // report budgets or more, are then held behind a low ready and leave
  // together.
  task automatic test_backpressure();
    int first_hold;
    load_case("all_lanes");
    expect_case_reports();
    time_step = case_cfg[CFG_RATE_MODE][0] ? 3 : 2;
    for (int k = 0; k < expected_count; k++) begin
      expected_line[k] = time_line(expected[k][86:55]);
    end
    // the latest four reports whose first comes well after the one before
    first_hold = expected_count - 4;
    while (first_hold >= 1 && expected_line[first_hold] < expected_line[first_hold - 1] + 3 * REPORT_BUDGET) begin
      first_hold--;
    end
    if (first_hold < 1) begin
      fail("the case has no four reports that can be held together");
      return;
    end
    hold_first = expected_line[first_hold] - 2;
    hold_last = expected_line[first_hold + 3] + 2 * REPORT_BUDGET;
    note($sformatf("reports %0d to %0d held between lines %0d and %0d", first_hold, first_hold + 3,
                   hold_first, hold_last));
    run_held(first_hold, 4);
  endtask

  // Five reports behind a low ready: four fill the queue, the fifth is
  // dropped and the next report carries the lost flag.
  task automatic test_overflow();
    int drop_index;
    load_case("all_lanes");
    expect_case_reports();
    time_step = case_cfg[CFG_RATE_MODE][0] ? 3 : 2;
    for (int k = 0; k < expected_count; k++) begin
      expected_line[k] = time_line(expected[k][86:55]);
    end
    drop_index = expected_count - 2;
    if (drop_index < 4 || expected_line[drop_index + 1] < expected_line[drop_index] + 3 * REPORT_BUDGET) begin
      fail("the case has no room for five held reports and one after");
      return;
    end
    hold_first = expected_line[drop_index - 4] - 2;
    hold_last = expected_line[drop_index] + 2 * REPORT_BUDGET;
    expected_skip[drop_index] = 1'b1;
    expected[drop_index + 1][3] = 1'b1;
    note($sformatf("reports %0d to %0d held between lines %0d and %0d; report %0d dropped, %0d carries the lost flag",
                   drop_index - 4, drop_index, hold_first, hold_last, drop_index, drop_index + 1));
    run_held(drop_index - 4, 4);
  endtask

  task automatic run_held(input int first_held, input int count);
    int streak;
    ready_policy = READY_SCHEDULE;
    link_checks = 1'b1;
    check_latency = 1'b1;
    start_case();
    while (feeding && line_index <= hold_last) begin
      if (line_index == hold_last && rpt_valid !== 1'b1) begin
        fail("no report waited at the end of the hold window");
      end
      wait_cycles(1);
    end
    wait_cycles(count + 8);
    if (taken_count < first_held + count) begin
      fail($sformatf("only %0d reports taken after the hold window", taken_count));
    end else begin
      streak = taken_cycle[first_held + count - 1] - taken_cycle[first_held];
      note($sformatf("%0d held reports left within %0d cycles", count, streak + 1));
    end
    finish_case();
    check_all_taken();
  endtask

  // rst_n falls while reports wait, lasts exactly its minimum length, and
  // the link is offered a transfer and a sample in the first cycle after.
  task automatic test_reset();
    int taken_before;
    load_case("dr2_burst");
    expect_case_reports();
    link_checks = 1'b1;
    ready_policy = READY_LOW;
    start_case();

    // reports wait at the link, then rst_n mid-traffic
    while (feeding && rpt_valid !== 1'b1) begin
      wait_cycles(1);
    end
    wait_cycles($urandom_range(2, 40));
    if (rpt_valid !== 1'b1) begin
      fail("no report waited at the link before rst_n");
    end
    #($urandom_range(0, 800) * 0.001);
    taken_before = taken_count;
    assert_reset(RESET_LENGTH);
    note($sformatf("rst_n released after 64 clk_narrow cycles, at line %0d", line_index));

    // first cycle after release
    ready_policy = READY_HIGH;
    feeding = 1'b0;
    garbage_cycles = 1;
    wait_cycles(1);
    if (rpt_valid !== 1'b0) begin
      fail("a report was offered in the first cycle after rst_n");
    end
    wait_cycles(7);
    if (taken_count != taken_before) begin
      fail("a report moved in the first cycles after rst_n");
    end

    // the whole case again from a clean lane
    taken_count = 0;
    latency_max = -1;
    run_case_compared("dr2_burst");
  endtask

  // Random traffic, configuration, clock selection and link state, then
  // rst_n at each step of a clock switch, and a full case afterwards with a
  // switch to clk_narrow and back in its traffic.
  task automatic test_reset_random();
    int delay;
    int taken_before;
    int taken_narrow;
    random_traffic = 1'b1;
    ready_policy = READY_RANDOM;
    for (int round = 0; round < 6; round++) begin
      cfg_enable = 2'($urandom);
      cfg_spacing = spacing_t'($urandom);
      cfg_threshold = 4'($urandom);
      cfg_record = 16'($urandom);
      cfg_center = 32'($urandom);
      cfg_rate_mode = 1'($urandom);
      wait_cycles($urandom_range(200, 600));

      // switch the mux and reset part way through it
      clk_sel = !clk_sel;
      delay = round * 2;
      #(delay * NARROW_PERIOD + $urandom_range(0, 1333) * 0.001);
      assert_reset(RESET_LENGTH);
      #(30 * NARROW_PERIOD);
      if (clk_ack !== clk_sel) begin
        fail($sformatf("clk_ack = %0d does not follow clk_sel = %0d after rst_n", clk_ack, clk_sel));
      end
      lane_on_narrow = clk_sel;
      note($sformatf("rst_n %0d clk_narrow cycles into a switch to %s", delay, clk_sel ? "narrow" : "wide"));
    end

    // final reset from the random state into the case's rate
    random_traffic = 1'b0;
    ready_policy = READY_HIGH;
    clk_sel = 1'b0;
    assert_reset(RESET_LENGTH);
    #(30 * NARROW_PERIOD);
    lane_on_narrow = 1'b0;
    if (clk_ack !== 1'b0) begin
      fail("clk_ack is not wide after the last rst_n");
    end
    time_step = 2;
    wait_cycles(8);

    // The lane runs on clk_narrow from line 6000 to 9500 while its rate mode
    // stays wide, so the case's reports stand. No peak or pilot window falls
    // near either switch. The confirm reports leave on clk_narrow and the
    // refined reports after the return to clk_wide.
    load_case("dr2_burst");
    expect_case_reports();
    link_checks = 1'b1;
    check_latency = 1'b1;
    start_case();
    wait_line(6000);
    switch_lane_clock(1'b1);
    taken_before = taken_count;
    wait_line(9500);
    taken_narrow = taken_count - taken_before;
    switch_lane_clock(1'b0);
    taken_before = taken_count;
    finish_case();
    check_all_taken();
    if (taken_narrow == 0 || taken_count == taken_before) begin
      fail($sformatf("%0d reports taken on clk_narrow and %0d after the return", taken_narrow,
                     taken_count - taken_before));
    end
  endtask

  // With test_mode high the mux must pass tclk alone: clk_ack, which samples
  // the sequencer on the mux output, moves only when tclk toggles.
  task automatic test_shift();
    ticks_on = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    tclk_running = 1'b0;
    #(TCLK_PERIOD);
    clk_sel = 1'b1;
    #(40 * NARROW_PERIOD);
    if (clk_ack !== 1'b0) begin
      fail("clk_ack moved in test mode without tclk");
    end
    tclk_running = 1'b1;
    #(3 * TCLK_PERIOD);
    if (clk_ack !== 1'b1) begin
      fail("clk_ack did not follow the sequencer on tclk");
    end
    tclk_running = 1'b0;
    #(TCLK_PERIOD);
    clk_sel = 1'b0;
    #(40 * NARROW_PERIOD);
    if (clk_ack !== 1'b1) begin
      fail("clk_ack moved back in test mode without tclk");
    end
    tclk_running = 1'b1;
    #(3 * TCLK_PERIOD);
    if (clk_ack !== 1'b0) begin
      fail("clk_ack did not return on tclk");
    end
    note("the mux passes tclk alone in test mode");

    // shift zeros through both chains with the functional clocks stopped
    wide_running = 1'b0;
    narrow_running = 1'b0;
    scan_en = 1'b1;
    scan_in = 2'b00;
    repeat (5000) @(posedge tclk);
    if (scan_out !== 2'b00) begin
      fail($sformatf("scan_out = %b after 5000 shifts of zeros", scan_out));
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    wide_running = 1'b1;
    narrow_running = 1'b1;
    note("5000 tclk shift cycles done");

    // functional clocks again
    assert_reset(RESET_LENGTH);
    #(30 * NARROW_PERIOD);
    clk_sel = 1'b1;
    #(40 * NARROW_PERIOD);
    if (clk_ack !== 1'b1) begin
      fail("clk_ack did not reach narrow after test mode");
    end
    clk_sel = 1'b0;
    #(40 * NARROW_PERIOD);
    if (clk_ack !== 1'b0) begin
      fail("clk_ack did not return to wide after test mode");
    end
    ticks_on = 1'b1;
    lane_on_narrow = 1'b0;
    wait_cycles(20);
  endtask

  // A new record number and center for probe 1 after its first report
  // restart that probe. Probe 0 must go on exactly as the case says. Probe 1
  // must start again with a confirmation, and every later report of it must
  // carry the new values.
  task automatic test_retarget();
    int first_probe1;
    int change_line;
    logic [7:0] new_record;
    logic [15:0] new_center;
    load_case("sof_basic");
    expect_case_reports();
    first_probe1 = -1;
    for (int k = 0; k < expected_count; k++) begin
      if (expected[k][0] == 1'b1 && first_probe1 < 0) begin
        first_probe1 = k;
      end
    end
    if (first_probe1 < 0) begin
      fail("the case has no report of probe 1");
      return;
    end
    for (int k = first_probe1 + 1; k < expected_count; k++) begin
      if (expected[k][0] == 1'b1) begin
        expected_skip[k] = 1'b1;
      end
    end
    new_record = case_cfg[CFG_RECORD + 1][7:0] ^ 8'h5A;
    new_center = case_cfg[CFG_CENTER + 1][15:0] ^ 16'h1234;

    link_checks = 1'b1;
    check_latency = 1'b1;
    start_case();
    while (feeding && taken_count <= first_probe1) begin
      wait_cycles(1);
    end
    wait_cycles(20);
    cfg_record[15:8] = new_record;
    cfg_center[31:16] = new_center;
    change_line = line_index;
    probe1_watch = 1'b1;
    note($sformatf("probe 1 moved to record %0d, center %0d at line %0d", new_record, new_center, change_line));
    finish_case();
    probe1_watch = 1'b0;

    if (probe1_count == 0) begin
      fail("probe 1 never reported again after its change");
    end else if (probe1_report[2] !== 1'b0) begin
      fail($sformatf("probe 1 went on with a refined report after its restart: %s", report_text(probe1_report)));
    end
    check_all_taken();
  endtask

  // Specification 4.6 and 4.8: a report carries cfg_rate_mode at its peak,
  // and a restart lets a report whose event the estimator has taken finish
  // with the fields of its peak. The first report of sof_standard (probe 0,
  // wide, S = 2) has its peak event at the tracker in the cycle in which the
  // bench drives the line after its time stamp. After that cycle the lane is
  // switched to clk_narrow as the top does it: link closed, no samples,
  // clk_sel after DELAY lane cycles, and cfg_rate_mode one clk_narrow cycle
  // after clk_ack. DELAY runs over MODE_DELAYS values, each from a fresh
  // rst_n. The report must then be lost or leave exactly as the case gives
  // it, with mode 0; at least one delay must keep it.
  localparam int MODE_DELAYS = 24;

  task automatic test_mode_at_peak();
    logic [RPT_W-1:0] wanted;
    int stamp_line;
    int kept;
    int lost;
    int waited;
    load_case("sof_standard");
    expect_case_reports();
    if (case_report_count == 0 || case_rpt[0][0] !== 1'b0 || case_rpt[0][1] !== 1'b0) begin
      fail("sof_standard does not start with a wide report of probe 0");
      return;
    end
    wanted = case_rpt[0][RPT_W-1:0];
    time_step = 2;
    stamp_line = time_line(wanted[86:55]);
    kept = 0;
    lost = 0;
    for (int delay = 0; delay < MODE_DELAYS; delay++) begin
      // fresh lane on clk_wide
      feeding = 1'b0;
      feed_hold = 1'b0;
      ready_policy = READY_HIGH;
      link_checks = 1'b0;
      clk_sel = 1'b0;
      cfg_rate_mode = 1'b0;
      assert_reset(RESET_LENGTH);
      #(30 * NARROW_PERIOD);
      lane_on_narrow = 1'b0;
      time_step = 2;
      wait_cycles(8);

      check_latency = 1'b0;
      expected_count = 1;
      expected_next = 0;
      expected[0] = wanted;
      expected_skip[0] = 1'b0;
      taken_count = 0;
      link_checks = 1'b1;
      start_case();
      while (feeding && line_index <= stamp_line + 1) begin
        wait_cycles(1);
      end

      // the switch, as the top makes it
      ready_policy = READY_LOW;
      feed_hold = 1'b1;
      wait_cycles(delay);
      clk_sel = 1'b1;
      waited = 0;
      while (clk_ack !== 1'b1 && waited < 2000) begin
        #(0.1);
        waited++;
      end
      if (clk_ack !== 1'b1) begin
        fail("clk_ack did not follow clk_sel");
        return;
      end
      lane_on_narrow = 1'b1;
      wait_cycles(1);
      cfg_rate_mode = 1'b1;
      time_step = 3;
      wait_cycles(2);
      ready_policy = READY_HIGH;
      wait_cycles(150);
      feeding = 1'b0;

      if (taken_count == 0) begin
        lost++;
        note($sformatf("clk_sel %0d cycles after the peak event: report lost", delay));
      end else begin
        kept++;
        note($sformatf("clk_sel %0d cycles after the peak event: report kept", delay));
      end
    end
    link_checks = 1'b0;
    clk_sel = 1'b0;
    cfg_rate_mode = 1'b0;
    assert_reset(RESET_LENGTH);
    #(30 * NARROW_PERIOD);
    lane_on_narrow = 1'b0;
    time_step = 2;
    note($sformatf("%0d switches kept the report, %0d lost it", kept, lost));
    if (kept == 0) begin
      fail("no switch delay kept the report, so none tested its mode");
    end
  endtask

  // Specification 4.6: a report finished after a change carries the center
  // of its peak. In change_at_peak a lone SOF peaks on probe 0 (mark 0) while
  // the confirm report is still in the estimator. cfg_center of probe 0 is
  // changed so that its register takes the new value in the cycle of that
  // peak, and one and two cycles before and after it, each from a fresh
  // rst_n. The confirm report must leave with the old center each time.
  task automatic test_change_at_peak();
    logic [RPT_W-1:0] wanted;
    logic [15:0] old_center;
    int change_line;
    load_case("change_at_peak");
    if (case_report_count == 0) begin
      fail("change_at_peak has no report");
      return;
    end
    wanted = case_rpt[0][RPT_W-1:0];
    old_center = case_cfg[CFG_CENTER][15:0];
    for (int shift = -2; shift <= 2; shift++) begin
      feeding = 1'b0;
      link_checks = 1'b0;
      cfg_center = '0;
      assert_reset(RESET_LENGTH);
      #(30 * NARROW_PERIOD);
      wait_cycles(8);

      check_latency = 1'b0;
      expected_count = 1;
      expected_next = 0;
      expected[0] = wanted;
      expected_skip[0] = 1'b0;
      taken_count = 0;
      link_checks = 1'b1;
      start_case();

      // the register takes the pins one edge after they change, and the
      // peak reaches the tracker in the cycle after its time stamp line
      change_line = int'(case_cfg[CFG_MARK]) + PEAK_LATENCY + 1 + shift;
      while (feeding && line_index < change_line) begin
        wait_cycles(1);
      end
      cfg_center[15:0] = old_center ^ 16'h5A5A;
      wait_cycles(200);
      feeding = 1'b0;
      if (taken_count != 1) begin
        fail($sformatf("%0d reports after a change %0d cycles from the lone peak", taken_count, shift));
      end
    end
    link_checks = 1'b0;
    assert_reset(RESET_LENGTH);
    #(30 * NARROW_PERIOD);
    note("the confirm report kept its center at every change near the lone peak");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : watchdog
    realtime limit;
    limit = 400000.0;
    if ($value$plusargs("watchdog_ns=%f", limit)) begin
    end
    #(limit);
    $display("BENCH FAIL: watchdog after %0t ns in %s", limit, test_name);
    $fatal(1, "watchdog");
  end

  initial begin : main
    int seed;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if ($value$plusargs("period_ns=%f", wide_period)) begin
    end
    narrow_phase = $urandom_range(0, 1333) * 0.001;
    note($sformatf("clk_wide %0.6f ns, clk_narrow %0.6f ns, tclk %0.1f ns", wide_period, NARROW_PERIOD, TCLK_PERIOD));

    power_up();
    case (test_name)
      "workload":       test_workload();
      "sof_basic":      test_sof_basic();
      "mixed_hyp":      test_mixed_hyp();
      "foreign_peak":   run_case_compared("foreign_peak", 1'b0);
      "frame_miss":     run_case_compared("frame_miss");
      "period":         test_period();
      "normal_pilots":  test_normal_pilots();
      "dr2_burst":      run_case_compared("dr2_burst");
      "noise_only":     test_noise_only();
      "backpressure":   test_backpressure();
      "overflow":       test_overflow();
      "reset": begin
        test_reset();
        test_change_at_peak();
      end
      "reset_random":   test_reset_random();
      "shift":          test_shift();
      "retarget":       test_retarget();
      "mode_at_peak":   test_mode_at_peak();
      "pilot_scrambled": begin
        check_standard = 1'b1;
        run_case_compared("pilot_scrambled");
        check_standard = 1'b0;
      end
      "restart": begin
        test_retarget();
        test_mode_at_peak();
      end
      "change_at_peak": test_change_at_peak();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", errors);
    end
    $finish;
  end

endmodule
