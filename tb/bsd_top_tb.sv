// ============================================================================
// bsd_top_tb.sv  Self-checking testbench of the band-scan detector
// ============================================================================

`timescale 1ns/1ps

module bsd_top_tb;

  import bsd_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int      MAX_LINES      = 65536;
  localparam int      MAX_REPORTS    = 1024;
  localparam int      MAX_COMMANDS   = 1024;
  localparam int      CFG_WORDS      = 64;
  localparam realtime NARROW_PERIOD  = 1.333333;
  localparam realtime PCLK_PERIOD    = 10.0;
  localparam realtime TCLK_PERIOD    = 10.0;
  localparam realtime PRE_EDGE       = 0.05;
  localparam realtime PCLK_LOOK      = 1.0;
  localparam realtime RESET_LENGTH   = 64 * NARROW_PERIOD;
  localparam realtime PRESET_LENGTH  = 8 * PCLK_PERIOD;
  localparam realtime RATE_SEL_MIN   = 2 * NARROW_PERIOD;
  localparam int      REPORT_BUDGET  = 80;
  localparam int      SEND_WINDOW    = 48;
  localparam int      APB_TIMEOUT    = 400;
  localparam logic [15:0] LONG_LEAD  = 16'd12544;

  // resets and transfers between clocks
  localparam int      RESET_SAMPLE    = 1;
  localparam int      RESET_APB       = 2;
  localparam int      TRANSFER_CYCLES = 10;
  localparam int      SWITCH_CYCLES   = 16;

  // A rate_sel level that meets the end of rst_n also waits for the rate
  // controller's reset synchronizer, three clk_wide cycles at most.
  localparam realtime SYNC_ALLOWANCE  = 3 * 0.888889;

  // Input 1 records that its copy passes while the reports of dr2_burst
  // land, with a margin for the phase of pclk at the commit.
  localparam int COPY_FIRST     = 8;
  localparam int COPY_LAST      = 29;

  // report that meets the removal of its probe's entry
  localparam int PROBE_SPACING  = 18;
  localparam int SKIP_BEFORE    = 300;
  localparam int SKIP_LINES     = 160;
  localparam int MEET_OFFSET    = 8;
  localparam int NEW_DUE_AFTER  = 1100;

  // Lines from a peak time to the queue write: tracker 19, estimator 58,
  // packer and link 3, merge 1, slot sizing and queue write 4
  localparam int QUEUE_LATENCY  = 85;

  // configuration word positions in the case file
  localparam int CFG_RATE_MODE  = 0;
  localparam int CFG_SPACING    = 1;
  localparam int CFG_THRESHOLD  = 2;
  localparam int CFG_ENABLE     = 3;
  localparam int CFG_RECORD     = 4;
  localparam int CFG_CENTER     = 20;
  localparam int CFG_ROLLOFF    = 36;
  localparam int CFG_LEAD       = 37;
  localparam int CFG_TIME_START = 38;
  localparam int CFG_CYCLES     = 39;

  // register map
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_STATUS      = 8'h04;
  localparam logic [7:0] REG_CFG_UPDATE  = 8'h08;
  localparam logic [7:0] REG_COMMIT      = 8'h0C;
  localparam logic [7:0] REG_SPACING     = 8'h10;
  localparam logic [7:0] REG_THRESHOLD   = 8'h14;
  localparam logic [7:0] REG_RETUNE_LEAD = 8'h18;
  localparam logic [7:0] REG_ROLLOFF     = 8'h1C;
  localparam logic [7:0] REG_PROBE       = 8'h40;
  localparam logic [7:0] REG_TBL_CTRL    = 8'h80;
  localparam logic [7:0] REG_TBL_WDATA_LO = 8'h84;
  localparam logic [7:0] REG_TBL_WDATA_HI = 8'h88;
  localparam logic [7:0] REG_TBL_CMD     = 8'h8C;
  localparam logic [7:0] REG_TBL_RDATA_LO = 8'h90;
  localparam logic [7:0] REG_TBL_RDATA_HI = 8'h94;
  localparam logic [31:0] ID_VALUE       = 32'h42534431;
  localparam logic [31:0] SPACING_RESET  = 32'o32;

  // slot sizing
  localparam int SLOT_K [2][5] = '{'{64, 43, 32, 26, 21}, '{43, 28, 21, 17, 14}};
  localparam int ROLLOFF_M [8] = '{269, 282, 294, 307, 320, 346, 346, 346};

  // channelizer ready policies
  localparam int RT_HIGH   = 0;
  localparam int RT_LOW    = 1;
  localparam int RT_RANDOM = 2;
  localparam int RT_PULSE  = 3;
  localparam int PULSE_GAP = 7;

  localparam bit ACTIVE = 1'b0;
  localparam bit SHADOW = 1'b1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          clk_wide    = 1'b0;
  logic          clk_narrow  = 1'b0;
  logic          tclk        = 1'b0;
  logic [15:0]   probe_valid = '0;
  logic [127:0]  probe_i     = '0;
  logic [127:0]  probe_q     = '0;
  logic          rt_valid;
  logic [63:0]   rt_cmd;
  logic          rt_ready    = 1'b0;
  logic          pclk        = 1'b0;
  logic          presetn     = 1'b0;
  logic          psel        = 1'b0;
  logic          penable     = 1'b0;
  logic          pwrite      = 1'b0;
  logic [7:0]    paddr       = '0;
  logic [31:0]   pwdata      = '0;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;
  logic          rst_n       = 1'b0;
  logic          rate_sel    = 1'b0;
  logic          rate_mode;
  logic          test_mode   = 1'b0;
  logic          scan_en     = 1'b0;
  logic [17:0]   scan_in     = '0;
  logic [17:0]   scan_out;

  bsd_top dut (
    .clk_wide    (clk_wide),
    .clk_narrow  (clk_narrow),
    .tclk        (tclk),
    .probe_valid (probe_valid),
    .probe_i     (probe_i),
    .probe_q     (probe_q),
    .rt_valid    (rt_valid),
    .rt_cmd      (rt_cmd),
    .rt_ready    (rt_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .rst_n       (rst_n),
    .rate_sel    (rate_sel),
    .rate_mode   (rate_mode),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string       test_name      = "workload";
  int          errors         = 0;
  realtime     wide_period    = 0.888889;
  realtime     narrow_phase   = 0.0;
  bit          wide_running   = 1'b1;

  // channelizer
  bit          chan_on        = 1'b0;
  bit          chan_narrow    = 1'b0;
  bit          chan_hold      = 1'b0;
  int          rt_policy      = RT_HIGH;
  int unsigned chan_cycles    = 0;
  bit          feeding        = 1'b0;
  int          line_index     = 0;
  logic [15:0] drive_mask     = 16'hFFFF;
  int          probe_delay  [16];
  int          samples_fed [16];
  bit          last_rt_valid  = 1'b0;
  bit          last_rt_ready  = 1'b0;
  bit          pending_valid  = 1'b0;
  logic [63:0] pending_cmd    = '0;
  int          rise_line      = 0;
  bit          rst_seen       = 1'b0;
  realtime     last_reset_fall = 0.0;
  bit          update_probe   = 1'b0;
  int          skip_from      = 0;
  int          skip_lines     = 0;

  // rate switches
  bit          switch_window  = 1'b0;
  realtime     last_edge_time = 0.0;
  int          edge_count     = 0;
  realtime     edge_time [64];
  int          mode_changes   = 0;
  realtime     mode_time [128];
  bit          watch_modes    = 1'b0;
  realtime     rt_rise_time   = 0.0;
  realtime     rt_fall_time   = 0.0;
  realtime     rt_first_fall  = 0.0;
  bit          fall_armed     = 1'b0;
  bit          loop_case      = 1'b0;

  // commands taken by the channelizer
  int          cmd_count      = 0;
  logic [63:0] cmd_value     [MAX_COMMANDS];
  int          cmd_line      [MAX_COMMANDS];
  int          cmd_rise_line [MAX_COMMANDS];
  bit          cmd_matched   [MAX_COMMANDS];

  // software copy of the configuration
  logic [3*NUM_HYP-1:0] mirror_spacing = '0;
  logic [3:0]  mirror_threshold  = '0;
  logic [15:0] mirror_lead       = '0;
  logic [11:0] mirror_rolloff    = '0;
  bit          mirror_enable [16];
  logic [7:0]  mirror_record [16];
  logic [15:0] mirror_center [16];

  event        chan_done;
  event        wide_tick;
  event        narrow_tick;
  event        pclk_fall;
  realtime     pclk_rise_time = 0.0;
  realtime     presetn_time   = 0.0;
  event        pclk_look;

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0]  case_cfg   [CFG_WORDS];
  logic [271:0] case_lines [MAX_LINES];
  logic [115:0] case_rpt   [MAX_REPORTS];
  logic [63:0]  case_cmd   [MAX_COMMANDS];
  logic [31:0]  case_due   [MAX_COMMANDS];
  logic [31:0]  case_commit [MAX_COMMANDS];
  int           case_commit_count = 0;
  int           case_cycles       = 0;
  int           case_report_count = 0;
  int           case_cmd_count    = 0;
  logic [31:0]  case_time_start   = '0;
  int           case_step         = 2;

  // per report of the case, in merge order
  logic [RPT_W-1:0] report      [MAX_REPORTS];
  int           report_probe    [MAX_REPORTS];
  int           report_input    [MAX_REPORTS];
  int           report_line     [MAX_REPORTS];
  int           report_due_line [MAX_REPORTS];
  int           report_sof_line [MAX_REPORTS];

  // ==========================================================================
  // Messages
  // ==========================================================================

  task automatic fail(input string message);
    errors++;
    $display("[%0t] CHECK FAILED (%s, line %0d): %s", $time, test_name, line_index, message);
    $error("%s", message);
  endtask

  task automatic note(input string message);
    $display("[%0t] %s: %s", $time, test_name, message);
  endtask

  function automatic string record_text(input logic [63:0] r);
    return $sformatf("valid %0d rec %0d ctr %0d width %0d len %0d mode %0d refined %0d rate %0d",
                     r[63], r[62:55], r[54:39], r[38:23], r[21:18], r[17], r[16], r[15:0]);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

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
      -> narrow_tick;
      #(rise - $realtime);
      clk_narrow = 1'b1;
    end
  end

  initial begin : pclk_generator
    #0.001;
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      -> pclk_fall;
      #(PCLK_PERIOD / 2.0 - PCLK_LOOK);
      -> pclk_look;
      #(PCLK_LOOK);
      pclk = 1'b1;
      pclk_rise_time = $realtime;
    end
  end

  // APB outputs move only at a rising edge of pclk
  always @(presetn) begin
    presetn_time = $realtime;
  end

  always @(pready or prdata) begin : apb_edge_monitor
    realtime change;
    change = $realtime;
    #0.01;
    if (presetn === 1'b1 && test_mode === 1'b0 && change - pclk_rise_time > 0.2
        && change - presetn_time > 0.2) begin
      fail($sformatf("pready or prdata changed %0.3f ns after the rising edge of pclk",
                     change - pclk_rise_time));
    end
  end

  // No transfer completes while presetn is asserted
  always @(pclk_look) begin
    if (presetn === 1'b0 && test_mode === 1'b0 && pready !== 1'b0) begin
      fail("pready is high while presetn is asserted");
    end
  end

  initial begin : tclk_generator
    #0.001;
    forever begin
      #(TCLK_PERIOD / 2.0);
      tclk = 1'b0;
      #(TCLK_PERIOD / 2.0);
      tclk = 1'b1;
    end
  end

  // The channelizer runs on its own raw clock of the rate it has chosen,
  // not on the block's clock.
  always @(wide_tick) begin
    if (chan_on && !chan_narrow) begin
      chan_cycle();
    end
  end

  always @(narrow_tick) begin
    if (chan_on && chan_narrow) begin
      chan_cycle();
    end
  end

  task automatic wait_lines(input int count);
    repeat (count) @(chan_done);
  endtask

  task automatic wait_until_line(input int line);
    while (line_index < line) begin
      @(chan_done);
    end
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

  function automatic int case_time_line(input logic [31:0] t);
    int offset;
    offset = int'(t - case_time_start);
    if (offset % case_step != 0) begin
      return offset / case_step + 1;
    end
    return offset / case_step;
  endfunction

  task automatic load_case(input string name);
    string stem;
    logic [RPT_W-1:0] r;
    int spacing;
    logic [31:0] due;
    stem = {"tests/cases/", name};
    foreach (case_cfg[i]) case_cfg[i] = '0;
    foreach (case_rpt[i]) case_rpt[i] = {1'b1, 115'd0};
    foreach (case_cmd[i]) case_cmd[i] = '0;
    foreach (case_commit[i]) case_commit[i] = '1;
    if (!file_exists({stem, ".cfg"}) || !file_exists({stem, ".in.hex"}) || !file_exists({stem, ".top_rpt.hex"})
        || !file_exists({stem, ".cmd.hex"}) || !file_exists({stem, ".due.hex"})
        || !file_exists({stem, ".commit.hex"})) begin
      fail($sformatf("case files of %s are missing", name));
      return;
    end
    $readmemh({stem, ".cfg"}, case_cfg);
    $readmemh({stem, ".in.hex"}, case_lines);
    $readmemh({stem, ".top_rpt.hex"}, case_rpt);
    $readmemh({stem, ".cmd.hex"}, case_cmd);
    $readmemh({stem, ".due.hex"}, case_due);
    $readmemh({stem, ".commit.hex"}, case_commit);
    if ((case_cfg[CFG_SPACING] >> (3 * NUM_HYP)) != '0) begin
      fail($sformatf("case %s sets spacing fields beyond %0d hypotheses", name, NUM_HYP));
    end
    case_cycles = int'(case_cfg[CFG_CYCLES]);
    case_time_start = case_cfg[CFG_TIME_START];
    case_step = case_cfg[CFG_RATE_MODE][0] ? 3 : 2;
    if (case_cycles <= 0 || case_cycles > MAX_LINES) begin
      fail($sformatf("case %s gives %0d cycles", name, case_cycles));
      case_cycles = 0;
    end
    case_report_count = 0;
    while (case_report_count < MAX_REPORTS && case_rpt[case_report_count][115] == 1'b0) begin
      case_report_count++;
    end
    case_commit_count = 0;
    while (case_commit_count < MAX_COMMANDS && case_commit[case_commit_count] != '1) begin
      case_commit_count++;
    end
    case_cmd_count = 0;
    while (case_cmd_count < MAX_COMMANDS && case_cmd[case_cmd_count][63] == 1'b1) begin
      case_cmd_count++;
    end
    for (int k = 0; k < case_report_count; k++) begin
      r = case_rpt[k][RPT_W-1:0];
      report[k] = r;
      report_probe[k] = 2 * int'(case_rpt[k][113:111]) + int'(r[0]);
      report_input[k] = report_probe[k] / 4;
      report_line[k] = case_time_line(r[86:55]);
      spacing = int'(r[10:8]);
      due = r[86:55] + 32'(r[54:35]) - 32'((11 + 25 * spacing) * (r[1] ? 3 : 2));
      report_sof_line[k] = case_time_line(due);
      report_due_line[k] = case_time_line(due - 32'(case_cfg[CFG_LEAD][15:0]));
    end
    note($sformatf("case %s: %0d cycles, %0d reports, %0d commands", name, case_cycles,
                   case_report_count, case_cmd_count));
  endtask

  task automatic mirror_from_case();
    mirror_spacing = case_cfg[CFG_SPACING][3*NUM_HYP-1:0];
    mirror_threshold = case_cfg[CFG_THRESHOLD][3:0];
    mirror_lead = case_cfg[CFG_LEAD][15:0];
    mirror_rolloff = case_cfg[CFG_ROLLOFF][11:0];
    for (int p = 0; p < 16; p++) begin
      mirror_enable[p] = case_cfg[CFG_ENABLE][p];
      mirror_record[p] = case_cfg[CFG_RECORD + p][7:0];
      mirror_center[p] = case_cfg[CFG_CENTER + p][15:0];
    end
  endtask

  // ==========================================================================
  // Slot sizing, as the top must do it
  // ==========================================================================

  function automatic logic [63:0] slot_record(input logic [RPT_W-1:0] r, input int input_index,
                                              input logic [7:0] record, input logic [15:0] center);
    int spacing;
    int angle;
    int code;
    logic [15:0] rate;
    logic [15:0] absolute;
    logic [31:0] width;
    spacing = int'(r[10:8]);
    if (spacing < 2 || spacing > 6) begin
      spacing = 2;
    end
    angle = int'($signed(r[18:11]));
    absolute = center + 16'(angle * SLOT_K[r[1]][spacing - 2]);
    code = (int'(mirror_rolloff) >> (3 * input_index)) & 7;
    rate = r[34:19];
    width = (32'(rate) * 32'(ROLLOFF_M[code])) >> 9;
    return {1'b1, record, absolute, width[15:0], 1'b0, r[7:4], r[1], r[2], rate};
  endfunction

  // The last report of a burst to one address of one input.
  function automatic logic [63:0] last_record_at(input int input_index, input logic [7:0] record,
                                                 input int first_line, input int last_line);
    logic [63:0] value;
    value = 64'd0;
    for (int k = 0; k < case_report_count; k++) begin
      if (report_input[k] == input_index && mirror_record[report_probe[k]] == record
          && mirror_enable[report_probe[k]] && drive_mask[report_probe[k]]
          && report_line[k] >= first_line && report_line[k] <= last_line) begin
        value = expected_record(k);
      end
    end
    return value;
  endfunction

  function automatic logic [63:0] expected_record(input int k);
    int p;
    p = report_probe[k];
    return slot_record(report[k], report_input[k], mirror_record[p], mirror_center[p]);
  endfunction

  // ==========================================================================
  // Channelizer, one cycle of its own clock
  // ==========================================================================

  function automatic bit rt_ready_value();
    case (rt_policy)
      RT_HIGH:   return 1'b1;
      RT_LOW:    return 1'b0;
      RT_RANDOM: return 1'($urandom_range(0, 1));
      RT_PULSE:  return (chan_cycles % (PULSE_GAP + 1)) == 0;
      default:   return 1'b1;
    endcase
  endfunction

  task automatic chan_cycle();
    bit valid_now;
    bit ready_now;
    logic [63:0] cmd_now;
    logic [16:0] sample;
    int source_line;

    chan_cycles++;

    // retune port, as seen at this edge
    valid_now = (rt_valid === 1'b1);
    cmd_now = rt_cmd;
    if (chan_hold && switch_window && rate_mode === chan_narrow
        && $realtime - last_edge_time > 20.0 * NARROW_PERIOD) begin
      chan_hold = 1'b0;
      switch_window = 1'b0;
    end
    ready_now = chan_hold ? 1'b0 : rt_ready_value();
    rt_ready = ready_now;
    if (rst_n === 1'b0 && valid_now) begin
      fail("rt_valid is high during rst_n");
    end
    if (rst_n === 1'b1 && rt_valid !== 1'b0 && rt_valid !== 1'b1) begin
      fail("rt_valid is unknown");
    end
    if (switch_window && valid_now && rate_mode !== rate_sel
        && $realtime - last_edge_time > 6.0 * NARROW_PERIOD) begin
      fail("rt_valid is high during a rate switch");
    end
    if (last_rt_valid && !last_rt_ready && !valid_now && !switch_window && !rst_seen) begin
      fail("rt_valid fell before the command was taken");
    end
    if (valid_now && pending_valid && cmd_now !== pending_cmd && !rst_seen) begin
      fail($sformatf("rt_cmd changed while the command waited\n    was %s\n    now %s",
                     record_text(pending_cmd), record_text(cmd_now)));
    end
    if (valid_now && !last_rt_valid) begin
      rise_line = line_index;
    end
    if (valid_now && !ready_now) begin
      pending_valid = 1'b1;
      pending_cmd = cmd_now;
    end
    if (valid_now && ready_now) begin
      take_command(cmd_now);
      pending_valid = 1'b0;
    end
    if (rst_seen) begin
      pending_valid = 1'b0;
    end
    last_rt_valid = valid_now;
    last_rt_ready = ready_now;
    rst_seen = 1'b0;

    // probes, each with its own delay
    if (feeding) begin
      for (int p = 0; p < 16; p++) begin
        source_line = line_index - probe_delay[p];
        if (skip_lines > 0 && source_line >= skip_from) begin
          source_line += skip_lines;
        end
        if (source_line < 0) begin
          sample = 17'd0;
        end else if (source_line < case_cycles) begin
          sample = case_lines[source_line][17 * p +: 17];
        end else if (loop_case && case_cycles > 0) begin
          sample = case_lines[source_line % case_cycles][17 * p +: 17];
        end else begin
          sample = 17'd0;
        end
        if (!drive_mask[p]) begin
          sample = 17'd0;
        end
        probe_valid[p] = sample[16];
        probe_i[8 * p +: 8] = sample[15:8];
        probe_q[8 * p +: 8] = sample[7:0];
        if (sample[16] && mirror_enable[p]) begin
          samples_fed[p]++;
        end
      end
    end else begin
      probe_valid = '0;
      probe_i = '0;
      probe_q = '0;
    end
    line_index++;

    -> chan_done;
  endtask

  always @(negedge rst_n) begin
    rst_seen = 1'b1;
    last_reset_fall = $realtime;
    #0.001;
    if (rt_valid !== 1'b0) begin
      fail("rt_valid did not fall with rst_n");
    end
  end

  task automatic take_command(input logic [63:0] value);
    if (cmd_count >= MAX_COMMANDS) begin
      fail("too many commands");
      return;
    end
    cmd_value[cmd_count] = value;
    cmd_line[cmd_count] = line_index;
    cmd_rise_line[cmd_count] = rise_line;
    cmd_matched[cmd_count] = 1'b0;
    note($sformatf("command %0d taken: %s", cmd_count, record_text(value)));
    if (value[63] !== 1'b1) begin
      fail("an invalid record was sent");
    end
    cmd_count++;
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Inputs change on the falling edge of pclk and outputs are looked at
  // PCLK_LOOK before the rising edge, clear of the test gate in the clock.
  task automatic apb_cycle(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                           input bit start_now, output logic [31:0] rdata, output bit slverr,
                           output int waits);
    if (!start_now) begin
      @(pclk_fall);
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
    @(pclk_fall);
    penable = 1'b1;
    waits = 0;
    forever begin
      @(pclk_look);
      if (pready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB access to 0x%02h never completed", addr));
        break;
      end
    end
    rdata = prdata;
    slverr = (pslverr === 1'b1);
    if (pslverr !== 1'b0 && pslverr !== 1'b1) begin
      fail($sformatf("pslverr unknown at 0x%02h", addr));
    end
    @(pclk_fall);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    int waits;
    apb_cycle(1'b1, addr, data, 1'b0, rdata, slverr, waits);
    if (slverr) begin
      fail($sformatf("write of 0x%08h to 0x%02h got PSLVERR", data, addr));
    end
  endtask

  task automatic apb_write_refused(input logic [7:0] addr, input logic [31:0] data, input string why);
    logic [31:0] rdata;
    bit slverr;
    int waits;
    apb_cycle(1'b1, addr, data, 1'b0, rdata, slverr, waits);
    if (!slverr) begin
      fail($sformatf("write to 0x%02h did not get PSLVERR (%s)", addr, why));
    end
  endtask

  task automatic apb_read(input logic [7:0] addr, output logic [31:0] data);
    bit slverr;
    int waits;
    apb_cycle(1'b0, addr, 32'd0, 1'b0, data, slverr, waits);
    if (slverr) begin
      fail($sformatf("read of 0x%02h got PSLVERR", addr));
    end
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] mask,
                                 input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, data, value, mask));
    end
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    status = '0;
    while (polls < 200) begin
      apb_read(REG_STATUS, status);
      if (status[0] === 1'b1) begin
        break;
      end
      polls++;
    end
    if (status[0] !== 1'b1) begin
      fail("STATUS.ready never rose");
    end
  endtask

  task automatic wait_update_done();
    logic [31:0] data;
    int polls;
    polls = 0;
    data = 32'd1;
    while (polls < 100 && data[0] !== 1'b0) begin
      apb_read(REG_CFG_UPDATE, data);
      polls++;
    end
    if (data[0] !== 1'b0) begin
      fail("CFG_UPDATE stayed busy");
    end
  endtask

  task automatic wait_commit_done(input logic [3:0] inputs);
    logic [31:0] data;
    int polls;
    polls = 0;
    data = 32'hF;
    while (polls < 200 && (data[3:0] & inputs) != 4'd0) begin
      apb_read(REG_COMMIT, data);
      polls++;
    end
    if ((data[3:0] & inputs) != 4'd0) begin
      fail($sformatf("COMMIT stayed busy for inputs 0x%0h", inputs));
    end
  endtask

  function automatic logic [31:0] table_control(input int input_index, input int index, input bit table_sel);
    return {19'd0, table_sel, 2'd0, 2'(input_index), 8'(index)};
  endfunction

  task automatic table_write(input int input_index, input int index, input bit table_sel,
                             input logic [63:0] value, output bit slverr);
    logic [31:0] rdata;
    int waits;
    apb_write(REG_TBL_CTRL, table_control(input_index, index, table_sel));
    apb_write(REG_TBL_WDATA_LO, value[31:0]);
    apb_write(REG_TBL_WDATA_HI, value[63:32]);
    apb_cycle(1'b1, REG_TBL_CMD, 32'd1, 1'b0, rdata, slverr, waits);
  endtask

  task automatic table_store(input int input_index, input int index, input logic [63:0] value);
    bit slverr;
    table_write(input_index, index, SHADOW, value, slverr);
    if (slverr) begin
      fail($sformatf("shadow write of input %0d record %0d got PSLVERR", input_index, index));
    end
  endtask

  task automatic table_read(input int input_index, input int index, input bit table_sel,
                            output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] rdata;
    bit slverr;
    int waits;
    apb_write(REG_TBL_CTRL, table_control(input_index, index, table_sel));
    apb_cycle(1'b1, REG_TBL_CMD, 32'd0, 1'b0, rdata, slverr, waits);
    if (slverr) begin
      fail($sformatf("table read of input %0d record %0d got PSLVERR", input_index, index));
    end
    apb_read(REG_TBL_RDATA_LO, low);
    apb_read(REG_TBL_RDATA_HI, high);
    value = {high, low};
  endtask

  task automatic expect_record(input int input_index, input int index, input bit table_sel,
                               input logic [63:0] value, input string what);
    logic [63:0] data;
    table_read(input_index, index, table_sel, data);
    if (data !== value) begin
      fail($sformatf("%s: %s record %0d of input %0d\n    got      %s (0x%016h)\n    expected %s (0x%016h)",
                     what, table_sel ? "shadow" : "active", index, input_index,
                     record_text(data), data, record_text(value), value));
    end
  endtask

  task automatic commit(input logic [3:0] inputs);
    apb_write(REG_COMMIT, {28'd0, inputs});
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic program_config();
    apb_write(REG_SPACING, 32'(mirror_spacing));
    apb_write(REG_THRESHOLD, {28'd0, mirror_threshold});
    apb_write(REG_RETUNE_LEAD, {16'd0, mirror_lead});
    apb_write(REG_ROLLOFF, {20'd0, mirror_rolloff});
    for (int p = 0; p < 16; p++) begin
      apb_write(REG_PROBE + 8'(4 * p), {mirror_center[p], mirror_record[p], 7'd0, mirror_enable[p]});
    end
    apb_write(REG_CFG_UPDATE, 32'd1);
    wait_update_done();
  endtask

  task automatic bring_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    rate_sel = 1'b0;
    chan_narrow = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    rt_ready = 1'b0;
    for (int p = 0; p < 16; p++) begin
      samples_fed[p] = 0;
    end
    #(RESET_LENGTH + 10.0);
    @(pclk_fall);
    presetn = 1'b1;
    rst_n = 1'b1;
    chan_on = 1'b1;
    wait_ready();
    if (rate_mode !== 1'b0) begin
      fail("rate_mode is not wide after rst_n");
    end
    watch_modes = 1'b1;
  endtask

  // One edge of rate_sel. The channelizer drops rt_ready before its own
  // clock changes and keeps it low until rate_mode shows its new rate. The
  // edge lands at a random point of the channelizer's cycle, but not between
  // its sampling point and the clock edge, where the port has been sampled.
  // A level shorter than one cycle of the top's clock can be lost in its
  // synchronizer, so every level is held for at least RATE_SEL_MIN.
  task automatic rate_edge();
    realtime period;
    period = chan_narrow ? NARROW_PERIOD : wide_period;
    if (chan_on) begin
      do begin
        @(chan_done);
        #(0.06 + $urandom_range(0, int'((period - 0.22) * 1000.0)) * 0.001);
      end while ($realtime - last_edge_time < RATE_SEL_MIN);
    end
    chan_hold = 1'b1;
    rt_ready = 1'b0;
    switch_window = 1'b1;
    rate_sel = !rate_sel;
    chan_narrow = rate_sel;
    last_edge_time = $realtime;
    if (edge_count < 64) begin
      edge_time[edge_count] = $realtime;
    end
    edge_count++;
  endtask

  // Edge events keep these monitors out of the combinational logic.
  always @(posedge rt_valid) begin
    rt_rise_time = $realtime;
  end

  always @(negedge rt_valid) begin
    rt_fall_time = $realtime;
    if (fall_armed) begin
      rt_first_fall = $realtime;
      fall_armed = 1'b0;
    end
  end

  always @(posedge rate_mode or negedge rate_mode) begin
    if (watch_modes && mode_changes < 128) begin
      mode_time[mode_changes] = $realtime;
      mode_changes++;
    end
  end

  task automatic wait_rate_mode(input bit value, input realtime limit);
    realtime start;
    start = $realtime;
    while (rate_mode !== value && $realtime - start < limit) begin
      #(0.1);
    end
  endtask

  task automatic select_rate(input bit narrow);
    if (rate_sel == narrow) begin
      return;
    end
    rate_edge();
    wait_rate_mode(narrow, 40.0 * NARROW_PERIOD);
    if (rate_mode !== narrow) begin
      fail($sformatf("rate_mode did not reach %0d", narrow));
    end
    wait_lines(30);
  endtask

  task automatic start_feed();
    for (int p = 0; p < 16; p++) begin
      samples_fed[p] = 0;
    end
    @(chan_done);
    line_index = 0;
    feeding = 1'b1;
  endtask

  // Lines at which a group of reports has surely reached the tables.
  function automatic int burst_end(input int first);
    int last;
    last = report_line[first];
    for (int k = first; k < case_report_count; k++) begin
      if (report_line[k] <= last + 200) begin
        if (report_line[k] > last) last = report_line[k];
      end
    end
    return last + REPORT_BUDGET + 120;
  endfunction

  // ==========================================================================
  // Command checks
  // ==========================================================================

  // Each command of the list must be taken exactly once; commands of equal
  // content are told apart by order only.
  task automatic match_commands(input logic [63:0] wanted [MAX_COMMANDS], input int wanted_count,
                                input int wanted_line [MAX_COMMANDS], input bit check_timing,
                                input string what);
    bit taken [MAX_COMMANDS];
    int found;
    int missing;
    for (int i = 0; i < cmd_count; i++) begin
      cmd_matched[i] = 1'b0;
    end
    missing = 0;
    for (int w = 0; w < wanted_count; w++) begin
      found = -1;
      for (int i = 0; i < cmd_count && found < 0; i++) begin
        if (!cmd_matched[i] && cmd_value[i] === wanted[w]) begin
          found = i;
        end
      end
      if (found < 0) begin
        missing++;
        fail($sformatf("%s: command %0d never sent: %s", what, w, record_text(wanted[w])));
      end else begin
        cmd_matched[found] = 1'b1;
        if (check_timing && (cmd_line[found] < wanted_line[w] - 4 || cmd_line[found] > wanted_line[w] + SEND_WINDOW)) begin
          fail($sformatf("%s: command %0d sent at line %0d, due at line %0d", what, w, cmd_line[found], wanted_line[w]));
        end
      end
    end
    for (int i = 0; i < cmd_count; i++) begin
      if (!cmd_matched[i]) begin
        fail($sformatf("%s: unexpected or repeated command %0d at line %0d: %s", what, i, cmd_line[i],
                       record_text(cmd_value[i])));
      end
    end
    if (missing == 0) begin
      note($sformatf("%s: all %0d commands taken exactly once", what, wanted_count));
    end
  endtask

  // Commands expected from the reports when every report reaches the active
  // table before it is due. A later report of the same probe that arrives
  // before the due time replaces the entry.
  task automatic expected_commands(input int last_line, output logic [63:0] wanted [MAX_COMMANDS],
                                   output int wanted_line [MAX_COMMANDS], output int wanted_count);
    bit replaced;
    wanted_count = 0;
    for (int k = 0; k < case_report_count; k++) begin
      if (!mirror_enable[report_probe[k]] || !drive_mask[report_probe[k]]) begin
        continue;
      end
      replaced = 1'b0;
      for (int n = k + 1; n < case_report_count; n++) begin
        if (report_probe[n] == report_probe[k] && report_line[n] + REPORT_BUDGET < report_due_line[k]) begin
          replaced = 1'b1;
        end
      end
      if (!replaced && report_due_line[k] <= last_line) begin
        wanted[wanted_count] = expected_record(k);
        wanted_line[wanted_count] = report_due_line[k];
        wanted_count++;
      end
    end
  endtask

  // The model's own list must agree with the bench's slot sizing.
  task automatic compare_model_commands(input logic [63:0] wanted [MAX_COMMANDS], input int wanted_count);
    bit used [MAX_COMMANDS];
    int found;
    for (int w = 0; w < wanted_count; w++) begin
      used[w] = 1'b0;
    end
    if (case_cmd_count != wanted_count) begin
      fail($sformatf("the case lists %0d commands, the reports give %0d", case_cmd_count, wanted_count));
    end
    for (int c = 0; c < case_cmd_count; c++) begin
      found = -1;
      for (int w = 0; w < wanted_count && found < 0; w++) begin
        if (!used[w] && wanted[w] === case_cmd[c]) begin
          found = w;
        end
      end
      if (found < 0) begin
        fail($sformatf("case command %0d has no report: %s", c, record_text(case_cmd[c])));
      end else begin
        used[found] = 1'b1;
      end
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // All probes of all_lanes, committed at the case's commit lines, so that
  // each report is sent when it is due. narrow_pilots runs the same way, but
  // its probes deliver samples only around SOFs and pilot blocks. So does
  // locked_miss, where every probe loses one SOF while locked, gets the next
  // and loses the one after, and must report every frame that it gets. In
  // flag_lanes one probe of each lane gets the length sent only from a pilot
  // flag read from its PLS code, and the other only from a flag that stays
  // unknown, because its PLS code is never valid.
  task automatic test_workload(input string name = "all_lanes", input bit throughput = 1'b1);
    logic [63:0] wanted [MAX_COMMANDS];
    int wanted_line [MAX_COMMANDS];
    int wanted_count;
    int last_due;
    int lane_rate;
    real lane_figure;
    real worst;
    bit written [4][256];

    load_case(name);
    mirror_from_case();
    bring_up();
    cmd_count = 0;
    program_config();
    select_rate(case_cfg[CFG_RATE_MODE][0]);
    rt_policy = RT_HIGH;

    // the model's commands, checked against the bench's own slot sizing
    expected_commands(case_cycles, wanted, wanted_line, wanted_count);
    compare_model_commands(wanted, wanted_count);
    last_due = 0;
    for (int c = 0; c < case_cmd_count; c++) begin
      wanted[c] = case_cmd[c];
      wanted_line[c] = case_time_line(case_due[c]);
      if (wanted_line[c] > last_due) last_due = wanted_line[c];
    end

    start_feed();
    for (int c = 0; c < case_commit_count; c++) begin
      wait_until_line(int'(case_commit[c]));
      commit(4'hF);
    end
    wait_until_line(case_cycles);
    feeding = 1'b0;
    wait_until_line(last_due + SEND_WINDOW + 16);

    // throughput, as the smaller probe of the slower lane
    worst = 2.0;
    for (int lane = 0; lane < 8; lane++) begin
      lane_rate = samples_fed[2 * lane] < samples_fed[2 * lane + 1] ? samples_fed[2 * lane] : samples_fed[2 * lane + 1];
      lane_figure = 2.0 * real'(lane_rate) / real'(case_cycles);
      if (lane_figure < worst) worst = lane_figure;
    end
    if (throughput) begin
      $display("FIGURE samples_per_lane_cycle %0.3f", worst);
      if (worst < 2.0) begin
        fail($sformatf("throughput %0.3f samples per lane cycle is below 2", worst));
      end
    end

    match_commands(wanted, case_cmd_count, wanted_line, 1'b1, name);
    check_command_order(wanted, case_cmd_count, wanted_line);

    // the last report of every record is in both tables
    foreach (written[j, i]) written[j][i] = 1'b0;
    for (int k = 0; k < case_report_count; k++) begin
      written[report_input[k]][mirror_record[report_probe[k]]] = 1'b1;
    end
    commit(4'hF);
    wait_commit_done(4'hF);
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 256; i++) begin
        if (written[j][i]) begin
          expect_record(j, i, ACTIVE, last_record_at(j, 8'(i), 0, MAX_LINES), "last report");
        end
      end
    end
  endtask

  // Commands whose due times lie apart must leave in due order.
  task automatic check_command_order(input logic [63:0] wanted [MAX_COMMANDS], input int wanted_count,
                                     input int wanted_line [MAX_COMMANDS]);
    int position [MAX_COMMANDS];
    bit used [MAX_COMMANDS];
    for (int i = 0; i < cmd_count; i++) begin
      used[i] = 1'b0;
    end
    for (int w = 0; w < wanted_count; w++) begin
      position[w] = -1;
      for (int i = 0; i < cmd_count && position[w] < 0; i++) begin
        if (!used[i] && cmd_value[i] === wanted[w]) begin
          position[w] = i;
          used[i] = 1'b1;
        end
      end
    end
    for (int a = 0; a < wanted_count; a++) begin
      for (int b = a + 1; b < wanted_count; b++) begin
        if (position[a] >= 0 && position[b] >= 0 && wanted_line[b] > wanted_line[a] + 32
            && position[b] < position[a]) begin
          fail($sformatf("command due at line %0d left before one due at line %0d", wanted_line[b], wanted_line[a]));
        end
      end
    end
  endtask

  // Every command of the burst must be on the port before the next start
  // of frame of its probe.
  task automatic test_dr2();
    logic [63:0] wanted [MAX_COMMANDS];
    int wanted_line [MAX_COMMANDS];
    int wanted_count;
    int sof_line [MAX_COMMANDS];
    int last_due;
    int latest;

    load_case("dr2_burst");
    mirror_from_case();
    bring_up();
    program_config();
    select_rate(case_cfg[CFG_RATE_MODE][0]);
    rt_policy = RT_HIGH;
    if (case_report_count == 0) begin
      fail("dr2_burst has no reports");
      return;
    end

    // the first burst: reports whose stamps lie together
    wanted_count = 0;
    last_due = 0;
    for (int k = 0; k < case_report_count; k++) begin
      if (report_line[k] <= report_line[0] + 200) begin
        wanted[wanted_count] = expected_record(k);
        wanted_line[wanted_count] = report_due_line[k];
        sof_line[wanted_count] = report_sof_line[k];
        if (report_due_line[k] > last_due) last_due = report_due_line[k];
        wanted_count++;
      end
    end
    note($sformatf("%0d reports in the first burst, due by line %0d", wanted_count, last_due));
    if (wanted_count != 16) begin
      fail($sformatf("the first burst holds %0d reports, not 16", wanted_count));
    end

    compare_model_commands(wanted, wanted_count);
    start_feed();
    wait_until_line(int'(case_commit[0]));
    commit(4'hF);
    wait_until_line(last_due + SEND_WINDOW + 16);
    feeding = 1'b0;

    match_commands(wanted, wanted_count, wanted_line, 1'b1, "dr2");
    latest = -1 << 30;
    for (int i = 0; i < cmd_count; i++) begin
      for (int w = 0; w < wanted_count; w++) begin
        if (cmd_value[i] === wanted[w]) begin
          if (cmd_rise_line[i] >= sof_line[w]) begin
            fail($sformatf("command %0d rose at line %0d, after the next start of frame at line %0d",
                           i, cmd_rise_line[i], sof_line[w]));
          end
          if (cmd_rise_line[i] - sof_line[w] > latest) latest = cmd_rise_line[i] - sof_line[w];
        end
      end
    end
    note($sformatf("latest rt_valid rise %0d lines before the next start of frame", -latest));
  endtask

  // Register defaults and every PSLVERR case of the register map and of
  // accesses during rst_n.
  task automatic test_apb();
    logic [31:0] data;
    logic [63:0] record;
    bit slverr;
    int waits;
    int cycles;

    // rst_n held, presetn released: the pclk side works alone
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_LENGTH + 10.0);
    @(pclk_fall);
    presetn = 1'b1;
    chan_on = 1'b1;
    expect_register(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID");
    expect_register(REG_STATUS, 32'h00000001, 32'h0, "STATUS.ready during rst_n");
    expect_register(REG_CFG_UPDATE, 32'h00000001, 32'h0, "CFG_UPDATE default");
    expect_register(REG_COMMIT, 32'h0000000F, 32'h0, "COMMIT default");
    expect_register(REG_SPACING, 32'hFFFFFFFF, SPACING_RESET, "SPACING default");
    expect_register(REG_THRESHOLD, 32'hF, 32'd15, "THRESHOLD default");
    expect_register(REG_RETUNE_LEAD, 32'hFFFF, 32'd256, "RETUNE_LEAD default");
    expect_register(REG_ROLLOFF, 32'hFFF, 32'd0, "ROLLOFF default");
    for (int p = 0; p < 16; p++) begin
      expect_register(REG_PROBE + 8'(4 * p), 32'hFFFFFF01, 32'd0, $sformatf("PROBE[%0d] default", p));
    end
    apb_write(REG_THRESHOLD, 32'd5);
    expect_register(REG_THRESHOLD, 32'hF, 32'd5, "THRESHOLD written during rst_n");
    apb_write_refused(REG_COMMIT, 32'h1, "COMMIT during rst_n");
    apb_write_refused(REG_TBL_CMD, 32'h0, "TBL_CMD during rst_n");
    apb_write_refused(REG_CFG_UPDATE, 32'h1, "CFG_UPDATE during rst_n");
    note("pclk registers work during rst_n, sample-domain accesses refused");

    // initialization after rst_n
    rst_n = 1'b1;
    apb_write_refused(REG_COMMIT, 32'h1, "COMMIT during table initialization");
    wait_ready();
    expect_register(REG_THRESHOLD, 32'hF, 32'd5, "THRESHOLD kept through rst_n");

    // unmapped offsets and read-only registers
    apb_cycle(1'b0, 8'h20, 32'd0, 1'b0, data, slverr, waits);
    if (!slverr) fail("read of unmapped 0x20 did not get PSLVERR");
    apb_write_refused(8'h24, 32'hFFFFFFFF, "unmapped 0x24");
    apb_write_refused(8'h3C, 32'hFFFFFFFF, "unmapped 0x3C");
    apb_write_refused(8'h98, 32'hFFFFFFFF, "unmapped 0x98");
    apb_cycle(1'b0, 8'hFC, 32'd0, 1'b0, data, slverr, waits);
    if (!slverr) fail("read of unmapped 0xFC did not get PSLVERR");
    apb_write_refused(REG_ID, 32'h0, "ID is read-only");
    apb_write_refused(REG_STATUS, 32'h0, "STATUS is read-only");
    apb_write_refused(REG_TBL_RDATA_LO, 32'h1234, "TBL_RDATA_LO is read-only");
    apb_write_refused(REG_TBL_RDATA_HI, 32'h5678, "TBL_RDATA_HI is read-only");
    expect_register(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID after refused write");
    expect_register(REG_THRESHOLD, 32'hF, 32'd5, "THRESHOLD after unmapped writes");
    expect_register(REG_SPACING, 32'hFFFFFFFF, SPACING_RESET, "SPACING after unmapped writes");

    // writes to the active table are refused
    record = 64'h8000_0000_0000_0000 | (64'd9 << 55) | 64'h0000_1234_5678_9ABC;
    record[62:55] = 8'd9;
    table_store(2, 9, record);
    commit(4'b0100);
    wait_commit_done(4'b0100);
    expect_record(2, 9, ACTIVE, record, "committed record");
    table_write(2, 9, ACTIVE, ~record, slverr);
    if (!slverr) fail("TBL_CMD write to the active table did not get PSLVERR");
    expect_record(2, 9, ACTIVE, record, "active record after a refused write");
    expect_record(2, 9, SHADOW, record, "shadow copy after commit");

    // commit busy reads during the copy
    commit(4'b0100);
    apb_read(REG_COMMIT, data);
    if (data[2] !== 1'b1) fail("COMMIT does not read busy during the copy");
    apb_read(REG_STATUS, data);
    if (data[3] !== 1'b1) fail("STATUS commit busy not set during the copy");
    wait_commit_done(4'b0100);

    // update busy, made visible by stopping clk_wide
    apb_write(REG_THRESHOLD, 32'd7);
    wide_running = 1'b0;
    update_probe = 1'b1;
    #(5.0);
    fork
      begin
        #(40.0 * PCLK_PERIOD);
        if (update_probe && !wide_running) begin
          note("CFG_UPDATE still waiting after 40 pclk cycles; restarting clk_wide");
          wide_running = 1'b1;
        end
      end
    join_none
    apb_write(REG_CFG_UPDATE, 32'd1);
    if (wide_running) begin
      fail("CFG_UPDATE write waited for the sample domain");
    end else begin
      expect_register(REG_CFG_UPDATE, 32'h1, 32'h1, "CFG_UPDATE busy");
      expect_register(REG_STATUS, 32'h40, 32'h40, "STATUS update busy");
      apb_write_refused(REG_CFG_UPDATE, 32'h1, "CFG_UPDATE while busy");
      apb_write_refused(REG_THRESHOLD, 32'd9, "THRESHOLD while update busy");
      apb_write_refused(REG_SPACING, 32'h0, "SPACING while update busy");
      apb_write_refused(REG_RETUNE_LEAD, 32'd1, "RETUNE_LEAD while update busy");
      apb_write_refused(REG_ROLLOFF, 32'h7, "ROLLOFF while update busy");
      apb_write_refused(REG_PROBE + 8'd20, 32'hFFFF_FF01, "PROBE[5] while update busy");
      expect_register(REG_THRESHOLD, 32'hF, 32'd7, "THRESHOLD kept while update busy");
      expect_register(REG_SPACING, 32'hFFFFFFFF, SPACING_RESET, "SPACING kept while update busy");
      expect_register(REG_PROBE + 8'd20, 32'hFFFFFF01, 32'd0, "PROBE[5] kept while update busy");
      wide_running = 1'b1;
    end
    update_probe = 1'b0;
    wait_update_done();
    expect_register(REG_STATUS, 32'h40, 32'h0, "STATUS update busy cleared");

    // an access waiting on the sample domain ends with PSLVERR at rst_n
    wide_running = 1'b0;
    #(5.0);
    apb_write(REG_TBL_CTRL, table_control(2, 9, SHADOW));
    fork
      begin
        @(pclk_fall);
        @(pclk_fall);
        @(pclk_fall);
        #(1.0);
        rst_n = 1'b0;
      end
    join_none
    apb_cycle(1'b1, REG_TBL_CMD, 32'd0, 1'b0, data, slverr, waits);
    cycles = int'(($realtime - last_reset_fall) / PCLK_PERIOD);
    if (!slverr) begin
      fail("a table read waiting at rst_n did not get PSLVERR");
    end
    if (cycles > 4) begin
      fail($sformatf("the waiting table read ended %0d pclk cycles after rst_n", cycles));
    end else begin
      note($sformatf("waiting table read refused %0d pclk cycles after rst_n", cycles));
    end
    wide_running = 1'b1;
    #(RESET_LENGTH);
    apb_write_refused(REG_TBL_CMD, 32'h0, "TBL_CMD during rst_n");
    expect_register(REG_THRESHOLD, 32'hF, 32'd7, "THRESHOLD readable during rst_n");
    @(pclk_fall);
    rst_n = 1'b1;
    wait_ready();
    expect_record(2, 9, ACTIVE, 64'd0, "active record cleared by rst_n");

    // STATUS follows rate_mode
    select_rate(1'b1);
    expect_register(REG_STATUS, 32'h20, 32'h20, "STATUS.rate_mode narrow");
    select_rate(1'b0);
    expect_register(REG_STATUS, 32'h20, 32'h0, "STATUS.rate_mode wide");
  endtask

  // Table requests that meet: initialization, the design-review commit
  // sequence, a copy read, commits beside report writes and refused writes.
  // The copy of input 1 meets its report writes over a plan, so a copy
  // write that a report holds back must be retried.
  task automatic test_tables();
    logic [63:0] software [10];
    logic [63:0] spare;
    logic [63:0] late;
    logic [63:0] data;
    logic [63:0] wanted [MAX_COMMANDS];
    int wanted_line [MAX_COMMANDS];
    int wanted_count;
    int burst_last;
    int probe0_report;
    logic [63:0] shared_last [4];
    logic [63:0] shared_all [4][8];
    logic [63:0] copy_plan [COPY_LAST + 1];
    int shared_count [4];
    int last_due;
    logic [31:0] rdata;
    int waits;
    bit slverr;
    bit ok;

    load_case("dr2_burst");
    mirror_from_case();
    mirror_record[0] = 8'd3;
    mirror_record[1] = 8'd10;
    mirror_record[2] = 8'd11;
    mirror_record[3] = 8'd12;
    for (int p = 4; p < 16; p++) begin
      mirror_record[p] = 8'd7;
    end
    bring_up();

    // initialization leaves every record invalid
    for (int j = 0; j < 4; j++) begin
      expect_record(j, 0, ACTIVE, 64'd0, "after initialization");
      expect_record(j, 255, SHADOW, 64'd0, "after initialization");
    end
    expect_record(0, 3, SHADOW, 64'd0, "after initialization");
    expect_record(0, 5, ACTIVE, 64'd0, "after initialization");
    note("records invalid after initialization");
    program_config();
    select_rate(case_cfg[CFG_RATE_MODE][0]);
    rt_policy = RT_RANDOM;

    // a commit that waits for a running copy
    spare = {1'b1, 8'd100, 16'h1111, 16'h2222, 1'b0, 4'd3, 1'b0, 1'b1, 16'h3333};
    table_store(1, 100, spare);
    commit(4'b0010);
    commit(4'b0010);
    wait_commit_done(4'b0010);
    expect_record(1, 100, ACTIVE, spare, "after two commits");
    expect_record(1, 100, SHADOW, spare, "after two commits");

    // shadow write during the copy, in narrow mode for the longer copy
    select_rate(1'b1);
    spare = {1'b1, 8'd255, 16'h1234, 16'h0456, 1'b0, 4'd2, 1'b0, 1'b0, 16'h0789};
    late = {1'b1, 8'd255, 16'h4321, 16'h0654, 1'b0, 4'd5, 1'b1, 1'b0, 16'h0987};
    table_store(3, 255, spare);
    commit(4'b1000);
    wait_commit_done(4'b1000);
    apb_write(REG_TBL_CTRL, table_control(3, 255, SHADOW));
    apb_write(REG_TBL_WDATA_LO, late[31:0]);
    apb_write(REG_TBL_WDATA_HI, late[63:32]);
    commit(4'b1000);
    apb_cycle(1'b1, REG_TBL_CMD, 32'd1, 1'b0, rdata, slverr, waits);
    if (slverr) fail("shadow write during the copy got PSLVERR");
    wait_commit_done(4'b1000);
    expect_record(3, 255, SHADOW, late, "shadow write during the copy");
    expect_record(3, 255, ACTIVE, spare, "shadow write during the copy");
    commit(4'b1000);
    wait_commit_done(4'b1000);
    expect_record(3, 255, ACTIVE, late, "commit after a write during the copy");
    note("a shadow write during the copy survives it");
    select_rate(1'b0);

    // software plan of ten records, committed, and read back during the copy
    for (int r = 0; r < 10; r++) begin
      software[r] = {1'b1, 8'(r), 16'(16'h4000 + r), 16'(16'h0100 + r), 1'b0, 4'(r), 1'b0, 1'b0, 16'(16'h2000 + r)};
    end
    for (int r = 0; r < 10; r++) begin
      table_store(0, r, software[r]);
    end
    spare = {1'b1, 8'd250, 16'h5555, 16'h6666, 1'b0, 4'd1, 1'b1, 1'b0, 16'h7777};
    table_store(0, 250, spare);

    // input 1 plan where its copy meets the burst
    for (int r = COPY_FIRST; r <= COPY_LAST; r++) begin
      copy_plan[r] = {1'b1, 8'(r), 16'(16'h7000 + 13 * r), 16'(16'h0300 + r), 1'b0, 4'(r % 16), 1'b0,
                      1'b1, 16'(16'h5000 + 7 * r)};
      table_store(1, r, copy_plan[r]);
    end
    start_feed();
    commit(4'b0001);
    table_read(0, 250, SHADOW, data);
    if (data !== 64'd0 && data !== spare) begin
      fail($sformatf("shadow read during the copy returned %s", record_text(data)));
    end
    wait_commit_done(4'b0001);
    expect_record(0, 0, ACTIVE, software[0], "first commit");
    expect_record(0, 9, ACTIVE, software[9], "first commit");
    note($sformatf("shadow record 250 read during the copy: %s", data === spare ? "copied" : "not yet copied"));

    // the refused write and the new software record 5
    table_write(0, 4, ACTIVE, 64'hFFFF_FFFF_FFFF_FFFF, slverr);
    if (!slverr) fail("TBL_CMD write to the active table did not get PSLVERR");
    late = software[5];
    late[15:0] = 16'hBEEF;
    table_store(0, 5, late);

    // commits of inputs 1 to 3 spread over the report writes of the burst
    burst_last = burst_end(0);
    wait_until_line(report_line[0] + 40);
    commit(4'b0010);
    commit(4'b0100);
    commit(4'b1000);
    wait_until_line(burst_last);

    // shared record 7: shadow holds the last report, active one of them
    for (int j = 1; j < 4; j++) begin
      shared_count[j] = 0;
    end
    probe0_report = -1;
    for (int k = 0; k < case_report_count; k++) begin
      if (report_line[k] <= report_line[0] + 200) begin
        if (report_probe[k] == 0) probe0_report = k;
        if (report_input[k] > 0) begin
          shared_all[report_input[k]][shared_count[report_input[k]]] = expected_record(k);
          shared_last[report_input[k]] = expected_record(k);
          shared_count[report_input[k]]++;
        end
      end
    end
    for (int j = 1; j < 4; j++) begin
      expect_record(j, 7, SHADOW, shared_last[j], "last report beside a commit");
      table_read(j, 7, ACTIVE, data);
      ok = (data === 64'd0);
      for (int n = 0; n < shared_count[j]; n++) begin
        if (data === shared_all[j][n]) ok = 1'b1;
      end
      if (!ok) begin
        fail($sformatf("active record 7 of input %0d holds no report of the burst: %s", j, record_text(data)));
      end
    end

    note("shadow records beside commits hold the last report");

    // second commit of the design-review sequence
    commit(4'hF);
    wait_commit_done(4'hF);
    if (probe0_report < 0) begin
      fail("probe 0 has no report in the burst");
    end else begin
      for (int r = 0; r < 10; r++) begin
        if (r == 3) expect_record(0, r, ACTIVE, expected_record(probe0_report), "report after second commit");
        else if (r == 5) expect_record(0, r, ACTIVE, late, "software after second commit");
        else expect_record(0, r, ACTIVE, software[r], "plan after second commit");
      end
      note("ten active records after the second commit: plan, report 3 and software 5");
    end

    // input 1 plan, copied beside the burst's report writes
    for (int r = COPY_FIRST; r <= COPY_LAST; r++) begin
      expect_record(1, r, ACTIVE, copy_plan[r], "plan copied beside report writes");
    end
    note($sformatf("input 1 records %0d to %0d copied beside report writes", COPY_FIRST, COPY_LAST));

    // the burst's commands read the active table
    wanted_count = 0;
    last_due = 0;
    for (int k = 0; k < case_report_count; k++) begin
      if (report_line[k] <= report_line[0] + 200) begin
        wanted[wanted_count] = report_input[k] == 0 ? expected_record(k) : shared_last[report_input[k]];
        wanted_line[wanted_count] = report_due_line[k];
        if (report_due_line[k] > last_due) last_due = report_due_line[k];
        wanted_count++;
      end
    end
    rt_policy = RT_HIGH;
    wait_until_line(last_due + SEND_WINDOW + 16);
    match_commands(wanted, wanted_count, wanted_line, 1'b0, "tables");

    // rst_n returns every record to invalid and sends nothing
    feeding = 1'b0;
    @(pclk_fall);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    wait_ready();
    expect_record(0, 3, ACTIVE, 64'd0, "after rst_n");
    expect_record(0, 5, SHADOW, 64'd0, "after rst_n");
    expect_record(1, 7, ACTIVE, 64'd0, "after rst_n");
    expect_record(1, 100, SHADOW, 64'd0, "after rst_n");
    wait_lines(300);
    if (cmd_count != wanted_count) begin
      fail("a command was sent after rst_n");
    end
    note("records invalid again after rst_n, and nothing sent");
  endtask

  // One lane alone sends two reports back to back, then two more that wait
  // in its queue while rate_sel keeps a switch running.
  task automatic test_links();
    logic [63:0] wanted [MAX_COMMANDS];
    int wanted_line [MAX_COMMANDS];
    int wanted_count;
    int confirm [2];
    int refined [2];
    int found;
    int first_end;
    int last_due;
    realtime final_edge;
    realtime switch_time;
    realtime pair_end;
    int changes_before;

    load_case("dr2_burst");
    mirror_from_case();
    for (int p = 2; p < 16; p++) begin
      mirror_enable[p] = 1'b0;
    end
    drive_mask = 16'h0003;
    bring_up();
    program_config();
    select_rate(case_cfg[CFG_RATE_MODE][0]);
    rt_policy = RT_HIGH;

    // lane 0 reports: two confirmations, then two refined
    confirm[0] = -1;
    confirm[1] = -1;
    refined[0] = -1;
    refined[1] = -1;
    for (int k = 0; k < case_report_count; k++) begin
      if (report_probe[k] < 2) begin
        if (report[k][2] == 1'b0 && confirm[report_probe[k]] < 0) confirm[report_probe[k]] = k;
        else if (report[k][2] == 1'b1 && refined[report_probe[k]] < 0) refined[report_probe[k]] = k;
      end
    end
    if (confirm[0] < 0 || confirm[1] < 0 || refined[0] < 0 || refined[1] < 0) begin
      fail("dr2_burst lacks two reports of each probe of lane 0");
      return;
    end

    start_feed();
    first_end = burst_end(confirm[0]);
    wait_until_line(first_end);
    commit(4'b0001);
    last_due = report_due_line[confirm[0]] > report_due_line[confirm[1]] ? report_due_line[confirm[0]]
             : report_due_line[confirm[1]];
    wait_until_line(last_due + SEND_WINDOW);
    wanted[0] = expected_record(confirm[0]);
    wanted[1] = expected_record(confirm[1]);
    wanted_line[0] = report_due_line[confirm[0]];
    wanted_line[1] = report_due_line[confirm[1]];
    match_commands(wanted, 2, wanted_line, 1'b1, "links, first pair");

    // Pairs of rate_sel edges four clk_narrow cycles apart keep the links
    // closed over the refined peaks without changing the rate, so the lane
    // keeps its estimators and its reports queue up. A real switch follows.
    changes_before = mode_changes;
    wait_until_line(report_line[refined[0]] - 5);
    pair_end = $realtime + real'(REPORT_BUDGET + 40) * wide_period;
    while ($realtime < pair_end) begin
      rate_edge();
      #(4.0 * NARROW_PERIOD + $urandom_range(0, 300) * 0.001);
      rate_edge();
      #(13.0 * NARROW_PERIOD + $urandom_range(0, 300) * 0.001);
    end
    #(20.0 * NARROW_PERIOD);
    if (mode_changes != changes_before) begin
      fail("an overtaken rate request changed rate_mode");
    end
    rate_edge();
    final_edge = $realtime;
    wait_rate_mode(rate_sel, 40.0 * NARROW_PERIOD);
    if (rate_mode !== rate_sel || mode_changes == changes_before) begin
      fail("rate_mode did not follow the last edge");
    end else begin
      switch_time = (mode_time[mode_changes - 1] - final_edge) / NARROW_PERIOD;
      note($sformatf("switch done %0.1f clk_narrow cycles after its edge", switch_time));
      if (switch_time > 16.0) fail($sformatf("switch took %0.1f clk_narrow cycles", switch_time));
    end
    wait_lines(600);
    commit(4'b0001);
    wait_commit_done(4'b0001);
    expect_record(0, mirror_record[0], ACTIVE, expected_record(refined[0]), "queued refined report");
    expect_record(0, mirror_record[1], ACTIVE, expected_record(refined[1]), "queued refined report");
    feeding = 1'b0;
    if (cmd_count != 2) begin
      fail($sformatf("%0d commands from lane 0, expected 2 so far", cmd_count));
    end
  endtask

  // Twenty rate_sel edges at random phase with every lane busy. The first
  // falls just after the refined burst must have reached the links. The
  // other nineteen, single edges and pairs whose second edge overtakes the
  // first, come while the refined commands are due, each group with one
  // command waiting at the port and one taken after it.
  task automatic test_rate_switch();
    logic [63:0] wanted [MAX_COMMANDS];
    int wanted_line [MAX_COMMANDS];
    int wanted_count;
    int second_start;
    int gap;
    int edges_done;
    int pairs;
    int changes_before;
    int taken_before;
    int waited;
    bit pair;
    bit group_pending;
    realtime worst;
    realtime release_worst;
    realtime group_start;
    realtime group_last;
    realtime elapsed;

    load_case("dr2_burst");
    mirror_from_case();
    loop_case = 1'b1;
    bring_up();
    program_config();
    select_rate(case_cfg[CFG_RATE_MODE][0]);
    rt_policy = RT_RANDOM;

    // confirmations, then refined reports one frame later
    second_start = -1;
    for (int k = 0; k < case_report_count && second_start < 0; k++) begin
      if (report_line[k] > report_line[0] + 200) second_start = k;
    end
    if (second_start < 0) begin
      fail("dr2_burst has no second burst");
      return;
    end
    wanted_count = 0;
    for (int k = 0; k < case_report_count; k++) begin
      if (k < second_start || report_line[k] <= report_line[second_start] + 200) begin
        wanted[wanted_count] = expected_record(k);
        wanted_line[wanted_count] = report_due_line[k];
        wanted_count++;
      end
    end

    // the confirmations leave before the refined reports arrive
    start_feed();
    wait_until_line(int'(case_commit[0]));
    commit(4'hF);
    wait_until_line(report_due_line[0] - 50);
    rt_policy = RT_HIGH;

    // first edge: the refined reports are at the links by the budget
    worst = 0.0;
    release_worst = 0.0;
    wait_until_line(report_line[second_start] + REPORT_BUDGET);
    changes_before = mode_changes;
    rate_edge();
    group_last = $realtime;
    wait_rate_mode(rate_sel, 16.0 * NARROW_PERIOD);
    if (rate_mode !== rate_sel || mode_changes == changes_before) begin
      fail("the first switch did not end within 16 clk_narrow cycles");
    end else begin
      worst = (mode_time[mode_changes - 1] - group_last) / NARROW_PERIOD;
    end
    edges_done = 1;
    rt_policy = RT_LOW;

    // refined reports in the tables, committed before they are due
    wait_lines(400);
    commit(4'hF);
    wait_commit_done(4'hF);
    for (int k = second_start; k < case_report_count; k++) begin
      if (report_line[k] <= report_line[second_start] + 200) begin
        expect_record(report_input[k], mirror_record[report_probe[k]], ACTIVE,
                      last_record_at(report_input[k], mirror_record[report_probe[k]], 0,
                                     report_line[second_start] + 200),
                      "refined report after the first switch");
      end
    end

    // wait for the first refined command at the port
    waited = 0;
    while (rt_valid !== 1'b1 && waited < 20000) begin
      wait_lines(1);
      waited++;
    end
    if (rt_valid !== 1'b1) begin
      fail("no refined command came to the port");
    end

    pairs = 0;
    while (edges_done < 20) begin
      group_start = $realtime;
      group_pending = (rt_valid === 1'b1);
      changes_before = mode_changes;
      rt_first_fall = 0.0;
      fall_armed = 1'b1;
      pair = (pairs < 6) && (edges_done % 3 == 1);
      rate_edge();
      edges_done++;
      gap = 0;
      if (pair) begin
        gap = $urandom_range(0, 12);
        #(gap * NARROW_PERIOD);
        rate_edge();
        edges_done++;
        pairs++;
      end
      group_last = $realtime;

      // the switch ends within 16 clk_narrow cycles of its last edge
      while ($realtime - group_last < 16.0 * NARROW_PERIOD && rate_mode !== rate_sel) begin
        #(0.05);
      end
      if (rate_mode !== rate_sel) begin
        fail($sformatf("rate_mode = %0d 16 clk_narrow cycles after the edge, rate_sel = %0d", rate_mode, rate_sel));
      end
      if (mode_changes != changes_before) begin
        elapsed = (mode_time[mode_changes - 1] - group_last) / NARROW_PERIOD;
        if (elapsed > worst) worst = elapsed;
      end
      if (pair && gap <= 6 && mode_changes != changes_before) begin
        fail($sformatf("a request overtaken after %0d clk_narrow cycles changed rate_mode", gap));
      end

      // the waiting command is held over the switch and returns after it
      if (group_pending) begin
        while ($realtime - group_last < 20.0 * NARROW_PERIOD
               && !(rt_valid === 1'b1 && rt_rise_time > group_start)) begin
          #(0.05);
        end
        if (rt_first_fall < group_start || rt_first_fall > edge_time[edge_count - (pair ? 2 : 1)] + 6.0 * NARROW_PERIOD) begin
          fail("a waiting command was not held low within 6 clk_narrow cycles of the edge");
        end
        if (rt_valid !== 1'b1 || rt_rise_time <= group_start) begin
          fail("a waiting command did not return 20 clk_narrow cycles after the last edge");
        end else begin
          elapsed = (rt_rise_time - group_last) / NARROW_PERIOD;
          if (elapsed > release_worst) release_worst = elapsed;
          if (pair && elapsed > worst) worst = elapsed;
        end
      end
      note($sformatf("%s: rate_mode %0d, waiting command %0s %0.1f clk_narrow cycles after the last edge",
                     pair ? $sformatf("pair, second edge %0.1f clk_narrow cycles after the first",
                                      (group_last - edge_time[edge_count - 2]) / NARROW_PERIOD) : "single edge",
                     rate_mode, group_pending ? "released" : "absent",
                     group_pending ? (rt_rise_time - group_last) / NARROW_PERIOD : 0.0));

      // one command taken, then the next one waits
      wait_lines(24);
      taken_before = cmd_count;
      rt_policy = RT_HIGH;
      waited = 0;
      while (cmd_count == taken_before && waited < 40) begin
        wait_lines(1);
        waited++;
      end
      rt_policy = RT_LOW;
      wait_lines($urandom_range(20, 80));
    end
    rt_policy = RT_RANDOM;
    $display("FIGURE switch_slow_cycles %0.1f", worst);
    note($sformatf("%0d overtaken pairs; worst return of a waiting command %0.1f clk_narrow cycles",
                   pairs, release_worst));
    if (worst > 16.0) fail($sformatf("a switch took %0.1f clk_narrow cycles from its last edge", worst));

    // every command of both bursts exactly once
    waited = 0;
    while (cmd_count < wanted_count && waited < 200) begin
      wait_lines(100);
      waited++;
    end
    wait_lines(200);
    feeding = 1'b0;
    match_commands(wanted, wanted_count, wanted_line, 1'b0, "rate_switch");
  endtask

  // The confirmations of weak_sof, each probe delayed so that all sixteen
  // come due in one line, while the channelizer holds rt_ready low. The
  // output fills and the pointer holds. The channelizer takes one command,
  // and the output reads the next due entry into the free place. The plan
  // is then rewritten and committed, so only the four commands read so far
  // carry the old records. One record is made invalid and must never be
  // sent. The rest leave on single-cycle pulses of rt_ready. A long lead
  // brings the commands due soon after their reports.
  task automatic test_queue_hold();
    logic [63:0] changed [16];
    logic [63:0] expected [MAX_COMMANDS];
    int expected_count;
    int confirm [16];
    int due_line;
    int head;
    int skipped;
    int probe;

    load_case("weak_sof");
    mirror_from_case();
    mirror_lead = LONG_LEAD;
    for (int p = 0; p < 16; p++) begin
      confirm[p] = -1;
    end
    for (int k = 0; k < case_report_count; k++) begin
      report_due_line[k] -= (int'(LONG_LEAD) - int'(case_cfg[CFG_LEAD][15:0])) / case_step;
      if (confirm[report_probe[k]] < 0) confirm[report_probe[k]] = k;
    end
    due_line = 0;
    for (int p = 0; p < 16; p++) begin
      if (confirm[p] < 0 || probe_of_record(mirror_record[p]) != p) begin
        fail($sformatf("weak_sof lacks a confirmation of probe %0d", p));
        return;
      end
      if (report_due_line[confirm[p]] > due_line) due_line = report_due_line[confirm[p]];
    end
    for (int p = 0; p < 16; p++) begin
      probe_delay[p] = due_line - report_due_line[confirm[p]];
    end
    bring_up();
    program_config();
    select_rate(case_cfg[CFG_RATE_MODE][0]);
    rt_policy = RT_LOW;

    // every entry due, the port blocked
    start_feed();
    wait_until_line(due_line - 150);
    commit(4'hF);
    wait_until_line(due_line + 4 * SEND_WINDOW);
    head = probe_of_record(rt_cmd[62:55]);
    if (rt_valid !== 1'b1 || head < 0 || cmd_count != 0) begin
      fail("no confirmation waits at the blocked port");
      return;
    end

    // one command taken, and a place free for the next due entry
    rt_policy = RT_HIGH;
    while (cmd_count == 0) begin
      wait_lines(1);
    end
    rt_policy = RT_LOW;
    wait_lines(2 * SEND_WINDOW);
    if (cmd_count != 1 || rt_valid !== 1'b1 || probe_of_record(rt_cmd[62:55]) != (head + 1) % 16) begin
      fail("the blocked port did not offer the next command after one was taken");
    end

    // a new plan for every record of the burst, one of them invalid
    skipped = (head + 8) % 16;
    for (int p = 0; p < 16; p++) begin
      changed[p] = expected_record(confirm[p]);
      changed[p][54:39] = changed[p][54:39] ^ 16'h5A5A;
      if (p == skipped) changed[p] = 64'd0;
      table_store(p / 4, int'(mirror_record[p]), changed[p]);
    end
    commit(4'hF);
    wait_commit_done(4'hF);
    wait_lines(2 * SEND_WINDOW);
    if (cmd_count != 1 || rt_valid !== 1'b1 || probe_of_record(rt_cmd[62:55]) != (head + 1) % 16) begin
      fail("the command at the blocked port changed during the hold");
    end
    note($sformatf("port blocked for %0d lines with probe %0d first", line_index - due_line, head));

    // four old records first, then the new plan in pointer order
    expected_count = 0;
    for (int n = 0; n < 16; n++) begin
      probe = (head + n) % 16;
      if (probe != skipped) begin
        expected[expected_count] = n < 4 ? expected_record(confirm[probe]) : changed[probe];
        expected_count++;
      end
    end
    rt_policy = RT_PULSE;
    wait_lines(20 * (PULSE_GAP + 1) + 2 * SEND_WINDOW);
    feeding = 1'b0;
    check_sequence(0, expected, expected_count, "blocked port, then pulses");
  endtask

  function automatic int probe_of_record(input logic [7:0] record);
    for (int p = 0; p < 16; p++) begin
      if (mirror_record[p] == record) return p;
    end
    return -1;
  endfunction

  // The commands taken from the first one on must be exactly the list, in
  // its order.
  task automatic check_sequence(input int first, input logic [63:0] expected [MAX_COMMANDS],
                                input int count, input string what);
    int wrong;
    wrong = 0;
    if (cmd_count - first != count) begin
      fail($sformatf("%s: %0d commands taken, expected %0d", what, cmd_count - first, count));
    end
    for (int n = 0; n < count && first + n < cmd_count; n++) begin
      if (cmd_value[first + n] !== expected[n]) begin
        wrong++;
        fail($sformatf("%s: command %0d\n    got      %s\n    expected %s", what, n,
                       record_text(cmd_value[first + n]), record_text(expected[n])));
      end
    end
    if (wrong == 0 && cmd_count - first == count) begin
      note($sformatf("%s: %0d commands exactly once and in pointer order", what, count));
    end
  endtask

  // Reports of lanes 2j and 2j+1 of one input reach the merge in one cycle,
  // just after lane 2j has been served alone, so the rotation passes lane
  // 2j+1 first and the report of lane 2j is the one left in the shared
  // record. Each probe of weak_sof is delayed so that the groups of every
  // input come one after another. A plan of 32 records on input 3 is loaded
  // meanwhile.
  task automatic test_merge();
    logic [63:0] plan [32];
    int order [MAX_REPORTS];
    int event_line [MAX_REPORTS];
    int event_count;
    int confirm [16];
    int start;
    int held;
    int last_line;

    load_case("weak_sof");
    mirror_from_case();
    for (int p = 0; p < 16; p++) begin
      confirm[p] = -1;
    end
    start = 0;
    for (int k = 0; k < case_report_count; k++) begin
      if (confirm[report_probe[k]] < 0) confirm[report_probe[k]] = k;
      if (report_line[k] > start) start = report_line[k];
    end
    for (int j = 0; j < 4; j++) begin
      if (confirm[4 * j] < 0 || confirm[4 * j + 1] < 0 || confirm[4 * j + 2] < 0) begin
        fail($sformatf("weak_sof lacks a confirmation of input %0d", j));
        return;
      end
      probe_delay[4 * j]     = start + 400 * j - report_line[confirm[4 * j]];
      probe_delay[4 * j + 1] = start + 400 * j + 200 - report_line[confirm[4 * j + 1]];
      probe_delay[4 * j + 2] = start + 400 * j + 200 - report_line[confirm[4 * j + 2]];
      mirror_record[4 * j + 2] = mirror_record[4 * j + 1];
      mirror_enable[4 * j + 3] = 1'b0;
      drive_mask[4 * j + 3] = 1'b0;
    end
    bring_up();
    program_config();
    select_rate(case_cfg[CFG_RATE_MODE][0]);
    rt_policy = RT_HIGH;
    start_feed();

    // A plan of 32 records on input 3 is committed twice, so the second
    // active table is the copy made after the first swap.
    for (int r = 0; r < 32; r++) begin
      plan[r] = {1'b1, 8'(r), 16'(16'h6000 + 97 * r), 16'(16'h0200 + 5 * r), 1'b0, 4'(r % 16), 1'b0,
                 1'(r % 2), 16'(16'h3000 + 11 * r)};
      table_store(3, r, plan[r]);
    end
    commit(4'b1000);
    wait_commit_done(4'b1000);
    commit(4'b1000);
    wait_commit_done(4'b1000);
    for (int r = 0; r < 32; r++) begin
      expect_record(3, r, ACTIVE, plan[r], "plan after two commits");
    end
    note("a plan of 32 records came through two commits");

    // the reports of the enabled probes by line
    event_count = 0;
    for (int k = 0; k < case_report_count; k++) begin
      if (mirror_enable[report_probe[k]] && drive_mask[report_probe[k]]) begin
        order[event_count] = k;
        event_line[event_count] = report_line[k] + probe_delay[report_probe[k]];
        event_count++;
      end
    end
    for (int a = 1; a < event_count; a++) begin
      for (int b = a; b > 0 && event_line[b] < event_line[b - 1]; b--) begin
        held = order[b];
        order[b] = order[b - 1];
        order[b - 1] = held;
        held = event_line[b];
        event_line[b] = event_line[b - 1];
        event_line[b - 1] = held;
      end
    end

    last_line = event_line[event_count - 1];
    wait_until_line(last_line + REPORT_BUDGET + 120);
    feeding = 1'b0;
    commit(4'hF);
    wait_commit_done(4'hF);
    check_merge_records(order, event_line, event_count, "merge groups");
  endtask

  // The merge passes on the reports of one line in rotation, starting after
  // the last lane served, and the last report to a record remains.
  task automatic check_merge_records(input int order [MAX_REPORTS], input int event_line [MAX_REPORTS],
                                     input int event_count, input string what);
    logic [63:0] winner [4][256];
    bit written [4][256];
    int lane_report [8];
    int last_served;
    int first;
    int next;
    int lane;
    int k;
    int p;
    int checked;

    foreach (written[j, i]) written[j][i] = 1'b0;
    last_served = 7;
    first = 0;
    while (first < event_count) begin
      for (int l = 0; l < 8; l++) lane_report[l] = -1;
      next = first;
      while (next < event_count && event_line[next] == event_line[first]) begin
        lane = report_probe[order[next]] / 2;
        if (lane_report[lane] >= 0) begin
          fail($sformatf("%s: two reports of lane %0d in one line", what, lane));
        end
        lane_report[lane] = order[next];
        next++;
      end
      for (int n = 1; n <= 8; n++) begin
        lane = (last_served + n) % 8;
        k = lane_report[lane];
        if (k >= 0) begin
          p = report_probe[k];
          winner[p / 4][mirror_record[p]] = expected_record(k);
          written[p / 4][mirror_record[p]] = 1'b1;
          last_served = lane;
        end
      end
      first = next;
    end
    checked = 0;
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 256; i++) begin
        if (written[j][i]) begin
          expect_record(j, i, ACTIVE, winner[j][i], what);
          checked++;
        end
      end
    end
    note($sformatf("%s: %0d records hold the report passed on last", what, checked));
  endtask

  // Every SOF of weak_sof lies just above T = 11, which has bit 2 clear.
  // The reports must reach the tables as the model gives them, and after
  // rst_n the same stimulus at T = 15 must give no report at all.
  task automatic test_threshold();
    bit written [4][256];

    load_case("weak_sof");
    mirror_from_case();
    bring_up();
    program_config();
    select_rate(case_cfg[CFG_RATE_MODE][0]);
    rt_policy = RT_HIGH;
    if (mirror_threshold[2] !== 1'b0 || case_report_count != 16) begin
      fail($sformatf("weak_sof has T = %0d and %0d reports, expected bit 2 clear and 16",
                     mirror_threshold, case_report_count));
    end

    // detection at T with bit 2 clear
    start_feed();
    for (int c = 0; c < case_commit_count; c++) begin
      wait_until_line(int'(case_commit[c]));
      commit(4'hF);
    end
    wait_until_line(case_cycles);
    feeding = 1'b0;
    commit(4'hF);
    wait_commit_done(4'hF);
    foreach (written[j, i]) written[j][i] = 1'b0;
    for (int k = 0; k < case_report_count; k++) begin
      written[report_input[k]][mirror_record[report_probe[k]]] = 1'b1;
    end
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 256; i++) begin
        if (written[j][i]) begin
          expect_record(j, i, ACTIVE, last_record_at(j, 8'(i), 0, MAX_LINES), $sformatf("T = %0d", mirror_threshold));
        end
      end
    end
    if (cmd_count != case_cmd_count) begin
      fail($sformatf("%0d commands at T = %0d, the case gives %0d", cmd_count, mirror_threshold, case_cmd_count));
    end
    note($sformatf("every probe confirmed at T = %0d", mirror_threshold));

    // no detection at T = 15
    @(pclk_fall);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    wait_ready();
    mirror_threshold = 4'd15;
    program_config();
    start_feed();
    wait_until_line(case_cycles);
    feeding = 1'b0;
    commit(4'hF);
    wait_commit_done(4'hF);
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 256; i++) begin
        if (written[j][i]) begin
          expect_record(j, i, ACTIVE, 64'd0, "T = 15");
        end
      end
    end
    note("no probe reported at T = 15");
  endtask

  // Each reset alone, both together, with accesses in the first cycle after
  // each one, presetn in the middle of a table access and APB during rst_n.
  task automatic test_resets();
    logic [31:0] data;
    logic [63:0] written;
    logic [63:0] value;
    logic [63:0] old_value;
    bit slverr;
    int waits;
    int first_end;
    int taken_before;
    int hold_line;

    load_case("dr2_burst");
    mirror_from_case();
    bring_up();
    program_config();
    select_rate(case_cfg[CFG_RATE_MODE][0]);
    rt_policy = RT_RANDOM;
    start_feed();

    // presetn alone, mid-traffic
    wait_until_line(1500);
    align_for_release(PRESET_LENGTH);
    presetn = 1'b0;
    #(PRESET_LENGTH);
    presetn = 1'b1;
    apb_cycle(1'b0, REG_ID, 32'd0, 1'b1, data, slverr, waits);
    if (slverr || data !== ID_VALUE) begin
      fail("ID access in the first pclk cycle after presetn failed");
    end
    expect_register(REG_THRESHOLD, 32'hF, 32'd15, "THRESHOLD default after presetn");
    expect_register(REG_PROBE, 32'hFFFFFF01, 32'd0, "PROBE[0] default after presetn");
    expect_register(REG_STATUS, 32'h1, 32'h1, "STATUS.ready after presetn alone");
    note("presetn alone restored the registers");

    // presetn while a table write waits for the sample domain
    old_value = 64'd0;
    written = {1'b1, 8'd200, 16'hAAAA, 16'h5555, 1'b0, 4'd2, 1'b0, 1'b1, 16'h0F0F};
    apb_write(REG_TBL_CTRL, table_control(2, 200, SHADOW));
    apb_write(REG_TBL_WDATA_LO, written[31:0]);
    apb_write(REG_TBL_WDATA_HI, written[63:32]);
    @(pclk_fall);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = REG_TBL_CMD;
    pwdata = 32'd1;
    @(pclk_fall);
    penable = 1'b1;
    @(pclk_look);
    if (pready === 1'b1) begin
      note("the table write completed in its first access cycle; presetn follows it");
    end
    @(pclk_fall);
    #(1.0);
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    #(PRESET_LENGTH);
    @(pclk_fall);
    presetn = 1'b1;
    wait_lines(200);
    table_read(2, 200, SHADOW, value);
    if (value !== old_value && value !== written) begin
      fail($sformatf("table write cut by presetn left a partial record: %s", record_text(value)));
    end else begin
      note($sformatf("table write cut by presetn was %s as a whole", value === old_value ? "abandoned" : "completed"));
    end
    program_registers_only();

    // the confirmations, committed; then a command held at the port
    first_end = burst_end(0);
    wait_until_line(first_end);
    commit(4'hF);
    wait_commit_done(4'hF);
    for (int k = 0; k < case_report_count; k++) begin
      if (report_line[k] <= report_line[0] + 200 && (report_probe[k] % 5) == 0) begin
        expect_record(report_input[k], mirror_record[report_probe[k]], ACTIVE,
                      last_record_at(report_input[k], mirror_record[report_probe[k]], 0, report_line[0] + 200),
                      "confirmation after presetn");
      end
    end
    hold_line = report_due_line[0] - 20;
    wait_until_line(hold_line);
    rt_policy = RT_LOW;
    while (rt_valid !== 1'b1 && line_index < hold_line + 400) begin
      wait_lines(1);
    end
    if (rt_valid !== 1'b1) begin
      fail("no command waited at the port before rst_n");
    end
    taken_before = cmd_count;

    // rst_n alone with rt_valid high and rt_ready low
    align_for_release(RESET_LENGTH);
    rst_n = 1'b0;
    apb_cycle(1'b1, REG_TBL_CMD, 32'd0, 1'b0, data, slverr, waits);
    if (!slverr) fail("table read during rst_n did not get PSLVERR");
    #(RESET_LENGTH - ($realtime - last_reset_fall));
    rst_n = 1'b1;
    rt_policy = RT_HIGH;
    apb_cycle(1'b1, REG_COMMIT, 32'h1, 1'b1, data, slverr, waits);
    if (!slverr) fail("COMMIT in the first pclk cycle after rst_n did not get PSLVERR");
    expect_register(REG_THRESHOLD, 32'hF, 32'(mirror_threshold), "THRESHOLD kept through rst_n");
    wait_ready();
    expect_record(0, mirror_record[0], ACTIVE, 64'd0, "after rst_n alone");
    wait_lines(400);
    if (cmd_count != taken_before) begin
      fail("the command held at rst_n was sent afterwards");
    end
    note("rst_n alone cleared the held command, kept the registers and refused the first access");

    // both resets together; the probes fall quiet before the end so that the
    // case can start again from its first line
    align_for_release(RESET_LENGTH);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_LENGTH / 2.0);
    feeding = 1'b0;
    #(RESET_LENGTH / 2.0);
    rst_n = 1'b1;
    presetn = 1'b1;
    apb_cycle(1'b1, REG_COMMIT, 32'h1, 1'b1, data, slverr, waits);
    if (!slverr) fail("COMMIT in the first pclk cycle after both resets did not get PSLVERR");
    expect_register(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID after both resets");
    expect_register(REG_THRESHOLD, 32'hF, 32'd15, "THRESHOLD default after both resets");
    wait_ready();
    note("both resets together: registers at default, first access refused");

    // the block works again from a clean start
    cmd_count = 0;
    program_config();
    start_feed();
    first_end = burst_end(0);
    wait_until_line(first_end);
    for (int k = 0; k < case_report_count; k++) begin
      if (report_line[k] <= report_line[0] + 200 && (report_probe[k] % 3) == 0) begin
        expect_record(report_input[k], mirror_record[report_probe[k]], SHADOW,
                      last_record_at(report_input[k], mirror_record[report_probe[k]], 0, report_line[0] + 200),
                      "confirmation after both resets");
      end
    end
    note("confirmations after both resets match the case");
    feeding = 1'b0;
  endtask

  // ==========================================================================
  // Resets at their minimum lengths
  // ==========================================================================

  // Assert the resets of the mask now and release each after its own
  // minimum length.
  task automatic pulse_resets(input int mask);
    if ((mask & RESET_APB) != 0) begin
      presetn = 1'b0;
    end
    if ((mask & RESET_SAMPLE) != 0) begin
      rst_n = 1'b0;
    end
    fork
      begin
        if ((mask & RESET_APB) != 0) begin
          #(PRESET_LENGTH);
          presetn = 1'b1;
        end
      end
      begin
        if ((mask & RESET_SAMPLE) != 0) begin
          #(RESET_LENGTH);
          rst_n = 1'b1;
        end
      end
    join
  endtask

  function automatic string transfer_text(input int transfer);
    case (transfer)
      0:       return "table write";
      1:       return "configuration update";
      default: return "commit";
    endcase
  endfunction

  function automatic string reset_text(input int mask);
    case (mask)
      RESET_SAMPLE: return "rst_n";
      RESET_APB:    return "presetn";
      default:      return "both resets";
    endcase
  endfunction

  // An APB transfer from the current falling edge of pclk. The master is
  // reset with the block, so it drops the transfer when it sees presetn low.
  task automatic apb_cycle_cut(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                               output bit done, output bit slverr, output logic [31:0] rdata,
                               output realtime end_time);
    int waits;
    done = 1'b0;
    slverr = 1'b0;
    rdata = '0;
    end_time = $realtime;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
    @(pclk_fall);
    if (presetn === 1'b1) begin
      penable = 1'b1;
      waits = 0;
      forever begin
        @(pclk_look);
        if (presetn !== 1'b1) begin
          break;
        end
        if (pready === 1'b1) begin
          done = 1'b1;
          break;
        end
        waits++;
        if (waits > APB_TIMEOUT) begin
          fail($sformatf("APB access to 0x%02h never completed", addr));
          break;
        end
      end
      if (done) begin
        rdata = prdata;
        slverr = (pslverr === 1'b1);
        end_time = $realtime + PCLK_LOOK;
        @(pclk_fall);
      end
    end
    if (!done) begin
      end_time = $realtime;
    end
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  // Both resets at their minimum lengths from the state the design powered
  // up in. The block first runs unreset for a random time, and the first
  // accesses start in the first pclk cycle after each release.
  task automatic test_reset_start();
    logic [31:0] data;
    logic [63:0] record;
    bit slverr;
    int waits;

    test_name = "reset_start";
    rst_n = 1'b1;
    presetn = 1'b1;
    #($urandom_range(20000, 60000) * 0.001);
    note($sformatf("both resets asserted at %0.3f ns from the power-up state", $realtime));
    fork
      pulse_resets(RESET_SAMPLE | RESET_APB);
      begin
        @(posedge presetn);
        @(pclk_fall);
        apb_cycle(1'b0, REG_ID, 32'd0, 1'b1, data, slverr, waits);
        if (slverr || data !== ID_VALUE) begin
          fail($sformatf("ID read in the first pclk cycle after presetn gave 0x%08h, pslverr %0d", data, slverr));
        end
      end
    join
    @(pclk_fall);
    apb_cycle(1'b1, REG_COMMIT, 32'h1, 1'b1, data, slverr, waits);
    if (!slverr) begin
      fail("COMMIT right after rst_n did not get PSLVERR");
    end
    chan_on = 1'b1;
    rt_policy = RT_HIGH;

    // defaults and initialized tables
    expect_register(REG_STATUS, 32'h7F, 32'h0, "STATUS during initialization");
    expect_register(REG_THRESHOLD, 32'hF, 32'd15, "THRESHOLD default");
    expect_register(REG_SPACING, 32'hFFFFFFFF, SPACING_RESET, "SPACING default");
    expect_register(REG_RETUNE_LEAD, 32'hFFFF, 32'd256, "RETUNE_LEAD default");
    expect_register(REG_PROBE + 8'd60, 32'hFFFFFF01, 32'd0, "PROBE[15] default");
    expect_register(REG_TBL_CTRL, 32'h1FFF, 32'd0, "TBL_CTRL default");
    wait_ready();
    expect_register(REG_STATUS, 32'h7F, 32'h1, "STATUS after initialization");
    if (rate_mode !== 1'b0) begin
      fail("rate_mode is not wide after both resets");
    end
    for (int j = 0; j < 4; j++) begin
      expect_record(j, 85 * j, ACTIVE, 64'd0, "after both resets");
      expect_record(j, 255 - 85 * j, SHADOW, 64'd0, "after both resets");
    end

    // every crossing and both rate switches work
    record = {1'b1, 8'd77, 16'h0F0F, 16'h1234, 1'b0, 4'd6, 1'b0, 1'b1, 16'h0321};
    table_store(3, 77, record);
    commit(4'b1000);
    wait_commit_done(4'b1000);
    expect_record(3, 77, ACTIVE, record, "commit after both resets");
    mirror_threshold = 4'd12;
    program_config();
    expect_register(REG_THRESHOLD, 32'hF, 32'd12, "THRESHOLD after the first update");
    watch_modes = 1'b1;
    select_rate(1'b1);
    select_rate(1'b0);
    note("registers, tables, crossings and rate switches sound after both resets from power-up");
  endtask

  // Each reset alone and both together, at their minimum lengths, in every
  // pclk cycle of a table write, a configuration update and a commit, from
  // the setup phase of the APB write to the end of its four-phase handshake.
  task automatic test_reset_transfers();
    int completed [3][4];
    int iteration;
    bit effect;

    test_name = "reset_transfers";
    bring_up();
    rt_policy = RT_HIGH;
    foreach (completed[t, m]) completed[t][m] = 0;
    iteration = 0;
    for (int transfer = 0; transfer < 3; transfer++) begin
      for (int mask = 1; mask <= 3; mask++) begin
        for (int cycle = 0; cycle < TRANSFER_CYCLES; cycle++) begin
          reset_in_transfer(transfer, mask, cycle, iteration, effect);
          if (effect) completed[transfer][mask]++;
          iteration++;
        end
      end
    end
    for (int transfer = 0; transfer < 3; transfer++) begin
      note($sformatf("%s: took effect in %0d, %0d and %0d of %0d cycles under rst_n, presetn and both",
                     transfer_text(transfer),
                     completed[transfer][RESET_SAMPLE], completed[transfer][RESET_APB],
                     completed[transfer][RESET_SAMPLE | RESET_APB], TRANSFER_CYCLES));
    end

    // the crossings still work after the last reset
    program_config();
    commit(4'hF);
    wait_commit_done(4'hF);
  endtask

  // transfer 0 is a table write, 1 a configuration update and 2 a commit
  task automatic reset_in_transfer(input int transfer, input int mask, input int cycle,
                                   input int iteration, output bit effect);
    logic [63:0] written;
    logic [63:0] value;
    logic [31:0] data;
    logic [31:0] wdata;
    logic [7:0]  addr;
    logic [3:0]  threshold;
    bit done;
    bit slverr;
    bit first_slverr;
    int waits;
    int input_index;
    int index;
    realtime end_time;
    realtime reset_time;
    string what;

    effect = 1'b0;
    input_index = iteration % 4;
    index = 16 + iteration;
    threshold = 4'(1 + iteration % 14);
    written = {1'b1, 8'(index), 16'(16'h3000 + iteration), 16'(16'h0800 + iteration), 1'b0,
               4'(iteration), 1'b0, 1'b0, 16'(16'h5000 + iteration)};
    what = $sformatf("%s in pclk cycle %0d of a %s", reset_text(mask), cycle, transfer_text(transfer));

    // the transfer's data, and for a commit a record to swap in
    case (transfer)
      0: begin
        apb_write(REG_TBL_CTRL, table_control(input_index, index, SHADOW));
        apb_write(REG_TBL_WDATA_LO, written[31:0]);
        apb_write(REG_TBL_WDATA_HI, written[63:32]);
        addr = REG_TBL_CMD;
        wdata = 32'd1;
      end
      1: begin
        apb_write(REG_THRESHOLD, {28'd0, threshold});
        addr = REG_CFG_UPDATE;
        wdata = 32'd1;
      end
      default: begin
        table_store(input_index, index, written);
        addr = REG_COMMIT;
        wdata = 32'(1 << input_index);
      end
    endcase

    // the transfer, and the reset at a random point of the chosen cycle
    @(pclk_fall);
    reset_time = $realtime;
    fork
      apb_cycle_cut(1'b1, addr, wdata, done, slverr, data, end_time);
      begin
        #(cycle * PCLK_PERIOD + $urandom_range(0, 9990) * 0.001);
        reset_time = $realtime;
        pulse_resets(mask);
      end
    join
    if (done && mask == RESET_SAMPLE && end_time > reset_time && end_time - reset_time > 4.0 * PCLK_PERIOD + 0.1) begin
      fail($sformatf("%s: the waiting transfer ended %0.1f ns after rst_n", what, end_time - reset_time));
    end

    // an access in the first pclk cycle after the last release
    @(pclk_fall);
    if ((mask & RESET_SAMPLE) != 0) begin
      apb_cycle(1'b1, REG_COMMIT, 32'h1, 1'b1, data, first_slverr, waits);
      if (!first_slverr) begin
        fail($sformatf("%s: COMMIT right after the release did not get PSLVERR", what));
      end
      wait_ready();
    end else begin
      apb_cycle(1'b0, REG_ID, 32'd0, 1'b1, data, first_slverr, waits);
      if (first_slverr || data !== ID_VALUE) begin
        fail($sformatf("%s: ID read right after the release gave 0x%08h", what, data));
      end
    end

    // outcome of the transfer
    case (transfer)
      0: begin
        if (mask == RESET_APB) begin
          // the window opens once the held access has ended, and is cleared
          apb_write(REG_TBL_WDATA_HI, 32'd0);
          expect_register(REG_TBL_CTRL, 32'h1FFF, 32'd0, {what, ": TBL_CTRL after the access"});
          expect_register(REG_TBL_WDATA_LO, 32'hFFFFFFFF, 32'd0, {what, ": TBL_WDATA_LO after the access"});
        end else if (mask == RESET_SAMPLE) begin
          expect_register(REG_TBL_CTRL, 32'h1FFF, table_control(input_index, index, SHADOW),
                          {what, ": TBL_CTRL kept"});
          expect_register(REG_TBL_WDATA_LO, 32'hFFFFFFFF, written[31:0], {what, ": TBL_WDATA_LO kept"});
        end
        table_read(input_index, index, SHADOW, value);
        if (mask == RESET_APB && value !== 64'd0 && value !== written) begin
          fail($sformatf("%s: the record was written in part: %s", what, record_text(value)));
        end
        if (mask != RESET_APB && value !== 64'd0) begin
          fail($sformatf("%s: the record survived initialization: %s", what, record_text(value)));
        end
        effect = (value === written);
      end
      1: begin
        wait_update_done();
        if ((mask & RESET_APB) != 0) begin
          expect_register(REG_THRESHOLD, 32'hF, 32'd15, {what, ": THRESHOLD default"});
        end else begin
          expect_register(REG_THRESHOLD, 32'hF, 32'(threshold), {what, ": THRESHOLD kept"});
        end
        effect = done && !slverr;
        apb_write(REG_THRESHOLD, {28'd0, threshold});
        apb_write(REG_CFG_UPDATE, 32'd1);
        wait_update_done();
      end
      default: begin
        wait_commit_done(4'hF);
        table_read(input_index, index, ACTIVE, value);
        if (mask == RESET_APB && value !== 64'd0 && value !== written) begin
          fail($sformatf("%s: the active record is neither the old nor the new one: %s", what, record_text(value)));
        end
        if (mask != RESET_APB && value !== 64'd0) begin
          fail($sformatf("%s: the record survived initialization: %s", what, record_text(value)));
        end
        effect = (value === written);
      end
    endcase
    expect_register(REG_STATUS, 32'h5F, 32'h1, {what, ": STATUS idle"});
  endtask

  // rst_n at its minimum length in every clk_narrow cycle of a rate switch,
  // both ways. Reset sends every mux to clk_wide and rate_mode to wide, and
  // a rate_sel level that still differs afterwards starts a new switch.
  // Round trips then show that every mux follows clk_sel again.
  task automatic test_reset_rate_switch();
    bit target;
    realtime release_time;
    realtime took;
    realtime worst;

    test_name = "reset_rate_switch";
    bring_up();
    rt_policy = RT_HIGH;
    worst = 0.0;
    for (int leg = 0; leg < 2; leg++) begin
      target = (leg == 0);
      for (int cycle = 0; cycle < SWITCH_CYCLES; cycle++) begin
        select_rate(!target);
        rate_edge();
        #(cycle * NARROW_PERIOD + $urandom_range(0, 1333) * 0.001);
        pulse_resets(RESET_SAMPLE);
        release_time = $realtime;
        if (rate_mode !== 1'b0) begin
          fail($sformatf("rate_mode is not wide at the end of rst_n in cycle %0d of a switch to %s",
                         cycle, target ? "narrow" : "wide"));
        end

        // a level still asking for narrow is served once the reset ends
        wait_rate_mode(target, 16.0 * NARROW_PERIOD + SYNC_ALLOWANCE);
        if (rate_mode !== target) begin
          fail($sformatf("rate_mode did not reach %0d within 16 clk_narrow cycles after rst_n in cycle %0d",
                         target, cycle));
        end
        took = ($realtime - release_time) / NARROW_PERIOD;
        if (target && took > worst) worst = took;
        wait_lines(30);
        round_trip(cycle);
      end
    end
    note($sformatf("switch to narrow finished %0.1f clk_narrow cycles after rst_n at most", worst));

    // an edge of rate_sel in the first cycle after rst_n
    select_rate(1'b0);
    pulse_resets(RESET_SAMPLE);
    release_time = $realtime;
    rate_edge();
    wait_rate_mode(1'b1, 16.0 * NARROW_PERIOD + SYNC_ALLOWANCE);
    if (rate_mode !== 1'b1) begin
      fail("a rate_sel edge in the first cycle after rst_n was not served within 16 clk_narrow cycles");
    end else begin
      note($sformatf("rate_sel edge %0.3f ns after rst_n served in %0.1f clk_narrow cycles",
                     last_edge_time - release_time, ($realtime - last_edge_time) / NARROW_PERIOD));
    end
    wait_lines(30);
    select_rate(1'b0);
    wait_ready();
  endtask

  // Both switches of a round trip, each within 16 clk_narrow cycles
  task automatic round_trip(input int cycle);
    bit from;
    from = rate_sel;
    for (int step = 0; step < 2; step++) begin
      rate_edge();
      wait_rate_mode(rate_sel, 16.0 * NARROW_PERIOD);
      if (rate_mode !== rate_sel) begin
        fail($sformatf("switch to %0d after rst_n in cycle %0d took over 16 clk_narrow cycles", rate_sel, cycle));
      end
      wait_lines(30);
    end
    if (rate_sel !== from) begin
      fail("round trip ended on the wrong rate");
    end
  endtask

  // ==========================================================================
  // Design-review finding RV9
  // ==========================================================================

  // A shadow write waits behind a copy in narrow mode, and presetn falls
  // while it waits. The write is held and completes as a whole, the copy
  // skips its record, window writes wait on pready until it has ended, and
  // the window is cleared only then.
  task automatic test_copy_presetn();
    logic [63:0] original;
    logic [63:0] written;
    logic [31:0] data;
    logic [31:0] marker;
    bit slverr;
    bit waiting;
    int waits;

    test_name = "copy_presetn";
    bring_up();
    original  = {1'b1, 8'd40, 16'h2468, 16'h0ACE, 1'b0, 4'd3, 1'b0, 1'b0, 16'h1357};
    written = {1'b1, 8'd40, 16'h7531, 16'h0BDF, 1'b0, 4'd9, 1'b1, 1'b1, 16'h0864};
    marker  = 32'hC0FF_EE11;
    table_store(1, 40, original);
    commit(4'b0010);
    wait_commit_done(4'b0010);

    // the write is issued once the copy has started
    select_rate(1'b1);
    apb_write(REG_TBL_CTRL, table_control(1, 40, SHADOW));
    apb_write(REG_TBL_WDATA_LO, written[31:0]);
    apb_write(REG_TBL_WDATA_HI, written[63:32]);
    commit(4'b0010);
    @(pclk_fall);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = REG_TBL_CMD;
    pwdata = 32'd1;
    @(pclk_fall);
    penable = 1'b1;
    waiting = 1'b1;
    repeat (3) begin
      @(pclk_look);
      if (pready === 1'b1) waiting = 1'b0;
    end
    if (!waiting) begin
      fail("the shadow write did not wait for the copy");
    end

    // presetn at its minimum length, ending on a falling edge of pclk
    @(pclk_fall);
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    #(PRESET_LENGTH);
    presetn = 1'b1;

    // a window write in the first cycle waits until the access has ended
    apb_cycle(1'b1, REG_TBL_WDATA_LO, marker, 1'b0, data, slverr, waits);
    if (slverr) begin
      fail("the window write after presetn got PSLVERR");
    end
    if (waits == 0) begin
      fail("the window write after presetn did not wait for the held access");
    end else begin
      note($sformatf("window write after presetn waited %0d pclk cycles", waits));
    end
    apb_read(REG_COMMIT, data);
    if (data[1] !== 1'b0) begin
      fail("the copy still runs after the held write has ended");
    end
    expect_register(REG_TBL_CTRL, 32'h1FFF, 32'd0, "TBL_CTRL cleared once the held write ended");
    expect_register(REG_TBL_WDATA_HI, 32'hFFFFFFFF, 32'd0, "TBL_WDATA_HI cleared once the held write ended");
    expect_register(REG_TBL_WDATA_LO, 32'hFFFFFFFF, marker, "TBL_WDATA_LO written after the clear");

    // the write completed as a whole and the copy skipped it
    expect_record(1, 40, SHADOW, written, "held write after presetn");
    expect_record(1, 40, ACTIVE, original, "active record beside the held write");
    commit(4'b0010);
    wait_commit_done(4'b0010);
    expect_record(1, 40, ACTIVE, written, "held write committed");
    select_rate(1'b0);
    note("a shadow write held through presetn behind a copy completed as a whole");
  endtask

  // Specification 2.6 and interface description 4: presetn cuts a TBL_CMD
  // whose access waits in the sample domain behind a commit that is pending
  // until a copy ends. A TBL_CMD that starts in the first pclk cycle after
  // the release must wait until the cut access has ended and the window has
  // been cleared, and then make its own access: a read loads TBL_RDATA with
  // record 0 of input 0 in the active table, and a write to the active
  // table completes with PSLVERR. Trials: cut read then read, cut read then
  // write, cut shadow write then read.
  task automatic test_cmd_presetn();
    logic [63:0] first_record;
    logic [63:0] cut_record;
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    bit slverr;
    bit cut_write;
    bit new_write;
    int waits;

    test_name = "cmd_presetn";
    bring_up();
    first_record = {1'b1, 8'd0, 16'h1111, 16'h0222, 1'b0, 4'd5, 1'b0, 1'b0, 16'h0333};
    cut_record   = {1'b1, 8'd40, 16'h4444, 16'h0555, 1'b0, 4'd7, 1'b1, 1'b0, 16'h0666};
    table_store(0, 0, first_record);
    table_store(0, 40, cut_record);
    commit(4'b0001);
    wait_commit_done(4'b0001);

    for (int trial = 0; trial < 3; trial++) begin
      cut_write = (trial == 2);
      new_write = (trial == 1);

      // a swap and its copy, then a commit that waits for the copy to end
      commit(4'b0001);
      commit(4'b0001);
      apb_write(REG_TBL_CTRL, table_control(0, 40, cut_write ? SHADOW : ACTIVE));
      if (cut_write) begin
        apb_write(REG_TBL_WDATA_LO, cut_record[31:0]);
        apb_write(REG_TBL_WDATA_HI, cut_record[63:32]);
      end

      // the TBL_CMD, cut by presetn 20 to 40 ns after its setup phase
      @(pclk_fall);
      psel = 1'b1;
      penable = 1'b0;
      pwrite = 1'b1;
      paddr = REG_TBL_CMD;
      pwdata = {31'd0, cut_write};
      @(pclk_fall);
      penable = 1'b1;
      #($urandom_range(15000, 35000) * 0.001);
      if (pready === 1'b1) begin
        fail("the TBL_CMD behind the pending commit did not wait");
      end
      presetn = 1'b0;
      psel = 1'b0;
      penable = 1'b0;
      pwrite = 1'b0;

      // eight pclk cycles, released just after a rising edge
      repeat (8) @(posedge pclk);
      #0.2;
      presetn = 1'b1;

      // the new TBL_CMD in the first cycle after the release
      apb_cycle(1'b1, REG_TBL_CMD, {31'd0, new_write}, 1'b0, data, slverr, waits);
      note($sformatf("trial %0d: %s after a cut %s, %0d waits, %s", trial, new_write ? "write" : "read",
                     cut_write ? "shadow write" : "read", waits, slverr ? "PSLVERR" : "OKAY"));
      expect_register(REG_TBL_CTRL, 32'h1FFF, 32'd0, "TBL_CTRL after the cut access ended");
      if (new_write) begin
        if (!slverr) begin
          fail("a TBL_CMD write to the active table after presetn completed without PSLVERR");
        end
      end else begin
        if (slverr) begin
          fail("a TBL_CMD read after presetn got PSLVERR");
        end
        apb_read(REG_TBL_RDATA_LO, low);
        apb_read(REG_TBL_RDATA_HI, high);
        if ({high, low} !== first_record) begin
          fail($sformatf("TBL_RDATA after presetn reads %s (0x%016h), not record 0 of input 0 (0x%016h)",
                         record_text({high, low}), {high, low}, first_record));
        end
      end
      wait_commit_done(4'b0001);
    end
    expect_record(0, 40, ACTIVE, cut_record, "record 40 after the trials");
    expect_record(0, 0, ACTIVE, first_record, "record 0 after the trials");
  endtask

  // Every probe's report arrives near the time at which the entry of its
  // previous report is removed. Probe p is delayed by 18p lines, so the
  // sixteen probes meet the scheduler pointer at sixteen different phases
  // of its 16-cycle round. Each probe skips SKIP_LINES samples late in its
  // second frame, so that its next start of frame comes early enough to be
  // reported while its confirmation is still due. Exactly one old command
  // is sent for each probe whose pointer visit comes before the report, and
  // every new report's command must still be sent once.
  task automatic test_removal();
    logic [63:0] old_record [16];
    int confirm [16];
    int refined [16];
    int old_count [16];
    int new_count [16];
    int old_sent;
    int confirm_end;
    int report_end;
    int new_due;
    int spacing;
    int first_lead;
    int second_lead;
    int index;
    bit ok;

    test_name = "removal";
    load_case("dr2_burst");
    mirror_from_case();
    for (int p = 0; p < 16; p++) begin
      confirm[p] = -1;
      refined[p] = -1;
    end
    for (int k = 0; k < case_report_count; k++) begin
      if (report[k][2] == 1'b0 && confirm[report_probe[k]] < 0) confirm[report_probe[k]] = k;
      else if (report[k][2] == 1'b1 && refined[report_probe[k]] < 0) refined[report_probe[k]] = k;
    end
    ok = 1'b1;
    for (int p = 0; p < 16; p++) begin
      if (confirm[p] < 0 || refined[p] < 0 || report_line[confirm[p]] != report_line[confirm[0]]
          || report_line[refined[p]] != report_line[refined[0]]) begin
        ok = 1'b0;
      end
    end
    if (!ok || case_step != 2) begin
      fail("dr2_burst lacks a confirmation and a refined report of every probe in wide mode");
      return;
    end

    // The lead puts every confirmation's due time MEET_OFFSET lines before
    // its probe's next report reaches the queue, QUEUE_LATENCY lines after
    // the peak by the plan's budget.
    spacing = int'(report[confirm[0]][10:8]);
    first_lead = 2 * (MEET_OFFSET - (report_line[refined[0]] - SKIP_LINES + QUEUE_LATENCY
                                     - report_sof_line[confirm[0]]));
    second_lead = 2 * (report_line[refined[0]] - report_line[confirm[0]] - SKIP_LINES)
                - 2 * (11 + 25 * spacing) - 2 * NEW_DUE_AFTER;
    if (first_lead < 0 || first_lead > 65535 || second_lead < 0 || second_lead > 65535) begin
      fail($sformatf("leads %0d and %0d tu do not fit RETUNE_LEAD", first_lead, second_lead));
      return;
    end
    mirror_lead = 16'(first_lead);
    for (int p = 0; p < 16; p++) begin
      probe_delay[p] = PROBE_SPACING * p;
      old_record[p] = expected_record(confirm[p]);
    end
    skip_from = report_sof_line[confirm[0]] - SKIP_BEFORE;
    skip_lines = SKIP_LINES;
    confirm_end = report_line[confirm[0]] + PROBE_SPACING * 15 + REPORT_BUDGET + 40;
    report_end = report_line[refined[0]] - SKIP_LINES + PROBE_SPACING * 15 + REPORT_BUDGET + 40;
    new_due = report_line[refined[0]] - SKIP_LINES + PROBE_SPACING * 15 + NEW_DUE_AFTER;
    note($sformatf("leads %0d and %0d tu, probes skip %0d lines from line %0d", first_lead, second_lead,
                   SKIP_LINES, skip_from));

    bring_up();
    program_config();
    rt_policy = RT_HIGH;
    start_feed();

    // confirmations committed, then the second lead for the new reports
    wait_until_line(confirm_end);
    commit(4'hF);
    wait_commit_done(4'hF);
    apb_write(REG_RETUNE_LEAD, 32'(second_lead));
    apb_write(REG_CFG_UPDATE, 32'd1);
    wait_update_done();

    // the new reports committed, so that their commands differ
    wait_until_line(report_end);
    commit(4'hF);
    wait_commit_done(4'hF);
    wait_until_line(new_due + SEND_WINDOW + 16);
    feeding = 1'b0;

    old_sent = 0;
    for (int p = 0; p < 16; p++) begin
      old_count[p] = 0;
      new_count[p] = 0;
    end
    for (int i = 0; i < cmd_count; i++) begin
      index = probe_of_record(cmd_value[i][62:55]);
      if (index < 0) begin
        fail($sformatf("command %0d belongs to no probe: %s", i, record_text(cmd_value[i])));
      end else if (cmd_value[i] === old_record[index]) begin
        old_count[index]++;
      end else begin
        new_count[index]++;
      end
    end
    for (int p = 0; p < 16; p++) begin
      if (old_count[p] > 1) begin
        fail($sformatf("probe %0d: the confirmation was sent %0d times", p, old_count[p]));
      end
      if (new_count[p] != 1) begin
        fail($sformatf("probe %0d: the command of the new report was sent %0d times", p, new_count[p]));
      end
      old_sent += old_count[p];
    end
    if (old_sent < 1 || old_sent > 15) begin
      fail($sformatf("%0d of 16 confirmations were sent, so no report met the removal of its entry", old_sent));
    end else begin
      note($sformatf("%0d of 16 confirmations sent before their next report; one report met the removal", old_sent));
    end
    skip_lines = 0;
    for (int p = 0; p < 16; p++) begin
      probe_delay[p] = 0;
    end
  endtask

  // Start a reset so that it ends exactly on a falling edge of pclk, where
  // the next APB access can begin at once.
  task automatic align_for_release(input realtime length);
    realtime rest;
    @(pclk_fall);
    rest = PCLK_PERIOD * $ceil(length / PCLK_PERIOD) - length;
    if (rest > 0.0005) begin
      #(rest);
    end
  endtask

  task automatic program_registers_only();
    apb_write(REG_SPACING, 32'(mirror_spacing));
    apb_write(REG_THRESHOLD, {28'd0, mirror_threshold});
    apb_write(REG_RETUNE_LEAD, {16'd0, mirror_lead});
    apb_write(REG_ROLLOFF, {20'd0, mirror_rolloff});
    for (int p = 0; p < 16; p++) begin
      apb_write(REG_PROBE + 8'(4 * p), {mirror_center[p], mirror_record[p], 7'd0, mirror_enable[p]});
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : watchdog
    realtime limit;
    limit = 120000.0;
    if ($value$plusargs("watchdog_ns=%f", limit)) begin
    end
    #(limit);
    $display("BENCH FAIL: watchdog after %0t ns in %s", limit, test_name);
    $fatal(1, "watchdog");
  end

  initial begin : main
    int seed;
    for (int p = 0; p < 16; p++) begin
      samples_fed[p] = 0;
      probe_delay[p] = 0;
      mirror_enable[p] = 1'b0;
      mirror_record[p] = '0;
      mirror_center[p] = '0;
    end
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if ($value$plusargs("period_ns=%f", wide_period)) begin
    end
    narrow_phase = $urandom_range(0, 1333) * 0.001;
    note($sformatf("clk_wide %0.6f ns, clk_narrow %0.6f ns, pclk %0.1f ns, tclk %0.1f ns",
                   wide_period, NARROW_PERIOD, PCLK_PERIOD, TCLK_PERIOD));

    case (test_name)
      "workload":      test_workload();
      "dr2":           test_dr2();
      "apb": begin
        test_apb();
        test_cmd_presetn();
      end
      "cmd_presetn":   test_cmd_presetn();
      "tables":        test_tables();
      "links":         test_links();
      "rate_switch":   test_rate_switch();
      "resets": begin
        test_reset_start();
        test_name = "resets";
        test_resets();
        test_reset_transfers();
        test_reset_rate_switch();
      end
      "reset_start":       test_reset_start();
      "reset_transfers":   test_reset_transfers();
      "reset_rate_switch": test_reset_rate_switch();
      "rv9": begin
        test_copy_presetn();
        test_removal();
      end
      "copy_presetn":  test_copy_presetn();
      "removal":       test_removal();
      "queue_hold":    test_queue_hold();
      "merge":         test_merge();
      "threshold":     test_threshold();
      "narrow_pilots": begin
        test_workload("narrow_pilots", 1'b0);
        test_workload("locked_miss", 1'b0);
        test_workload("flag_lanes", 1'b0);
      end
      "locked_miss":   test_workload("locked_miss", 1'b0);
      "flag_lanes":    test_workload("flag_lanes", 1'b0);
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", errors);
    end
    $finish;
  end

endmodule
