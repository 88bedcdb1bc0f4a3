// ============================================================================
// bsd_apb.sv  APB3 registers and crossings to the sample clock
// ============================================================================

module bsd_apb
  import bsd_pkg::*;
(
  // APB, pclk domain
  input  logic                        pclk_int,
  input  logic                        presetn,
  input  logic                        psel,
  input  logic                        penable,
  input  logic                        pwrite,
  input  logic [7:0]                  paddr,
  input  logic [31:0]                 pwdata,
  output logic [31:0]                 prdata,
  output logic                        pready,
  output logic                        pslverr,
  input  logic                        rst_n,

  // sample domain
  input  logic                        clk,
  input  logic                        rst_sync_n,
  input  logic                        rate_mode,
  input  logic [NUM_INPUTS-1:0]       init_busy,
  input  logic [NUM_INPUTS-1:0]       commit_busy,

  // configuration
  output logic                        cfg_update,
  output logic [3*NUM_HYP-1:0]        staged_spacing,
  output logic [3:0]                  staged_threshold,
  output logic [15:0]                 staged_lead,
  output logic [3*NUM_INPUTS-1:0]     staged_rolloff,
  output logic [NUM_PROBES-1:0]       staged_enable,
  output logic [8*NUM_PROBES-1:0]     staged_record,
  output logic [16*NUM_PROBES-1:0]    staged_center,

  // table access
  output logic [NUM_INPUTS-1:0]       apb_req,
  output logic                        apb_write,
  output logic                        apb_shadow,
  output logic [7:0]                  apb_index,
  output logic [63:0]                 apb_wdata,
  input  logic [NUM_INPUTS-1:0]       apb_done,
  input  logic [NUM_INPUTS-1:0]       apb_error,
  input  logic [64*NUM_INPUTS-1:0]    apb_rdata,

  // commit
  output logic [NUM_INPUTS-1:0]       commit_req
);

  localparam logic [31:0] ID_VALUE = 32'h42534431;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic                  preset_sync_n;
  logic                  sample_rst_n;
  logic [NUM_INPUTS-1:0] init_busy_pclk;
  logic [NUM_INPUTS-1:0] commit_busy_pclk;
  logic                  rate_mode_pclk;
  logic                  update_ack_pclk;
  logic                  commit_ack_pclk;
  logic                  table_ack_pclk;

  logic                  update_request;
  logic                  commit_request;
  logic                  table_request;
  logic                  update_request_sample;
  logic                  commit_request_sample;
  logic                  table_request_sample;
  logic                  update_ack;
  logic                  commit_ack;
  logic                  table_ack;

  bsd_reset_sync u_preset_sync (
    .clk        (pclk_int),
    .rst_n      (presetn),
    .rst_sync_n (preset_sync_n)
  );

  bsd_reset_sync u_sample_rst_sync (
    .clk        (pclk_int),
    .rst_n      (rst_n),
    .rst_sync_n (sample_rst_n)
  );

  bsd_sync #(.WIDTH(NUM_INPUTS)) u_init_busy_sync (
    .clk (pclk_int),
    .d   (init_busy),
    .q   (init_busy_pclk)
  );

  bsd_sync #(.WIDTH(NUM_INPUTS)) u_commit_busy_sync (
    .clk (pclk_int),
    .d   (commit_busy),
    .q   (commit_busy_pclk)
  );

  bsd_sync #(.WIDTH(1)) u_rate_mode_sync (
    .clk (pclk_int),
    .d   (rate_mode),
    .q   (rate_mode_pclk)
  );

  bsd_sync #(.WIDTH(1)) u_update_ack_sync (
    .clk (pclk_int),
    .d   (update_ack),
    .q   (update_ack_pclk)
  );

  bsd_sync #(.WIDTH(1)) u_commit_ack_sync (
    .clk (pclk_int),
    .d   (commit_ack),
    .q   (commit_ack_pclk)
  );

  bsd_sync #(.WIDTH(1)) u_table_ack_sync (
    .clk (pclk_int),
    .d   (table_ack),
    .q   (table_ack_pclk)
  );

  bsd_sync #(.WIDTH(1)) u_update_request_sync (
    .clk (clk),
    .d   (update_request),
    .q   (update_request_sample)
  );

  bsd_sync #(.WIDTH(1)) u_commit_request_sync (
    .clk (clk),
    .d   (commit_request),
    .q   (commit_request_sample)
  );

  bsd_sync #(.WIDTH(1)) u_table_request_sync (
    .clk (clk),
    .d   (table_request),
    .q   (table_request_sample)
  );

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic       aligned;
  logic [5:0] word;
  logic [3:0] probe;
  logic       hit_id;
  logic       hit_status;
  logic       hit_update;
  logic       hit_commit;
  logic       hit_spacing;
  logic       hit_threshold;
  logic       hit_lead;
  logic       hit_rolloff;
  logic       hit_probe;
  logic       hit_tbl_ctrl;
  logic       hit_wdata_lo;
  logic       hit_wdata_hi;
  logic       hit_tbl_cmd;
  logic       hit_rdata_lo;
  logic       hit_rdata_hi;
  logic       hit_staged;
  logic       hit_table_reg;
  logic       mapped;
  logic       read_only;

  assign aligned       = paddr[1:0] == 2'b00;
  assign word          = paddr[7:2];
  assign probe         = paddr[5:2];

  assign hit_id        = aligned && word == 6'h00;
  assign hit_status    = aligned && word == 6'h01;
  assign hit_update    = aligned && word == 6'h02;
  assign hit_commit    = aligned && word == 6'h03;
  assign hit_spacing   = aligned && word == 6'h04;
  assign hit_threshold = aligned && word == 6'h05;
  assign hit_lead      = aligned && word == 6'h06;
  assign hit_rolloff   = aligned && word == 6'h07;
  assign hit_probe     = aligned && paddr[7:6] == 2'b01;
  assign hit_tbl_ctrl  = aligned && word == 6'h20;
  assign hit_wdata_lo  = aligned && word == 6'h21;
  assign hit_wdata_hi  = aligned && word == 6'h22;
  assign hit_tbl_cmd   = aligned && word == 6'h23;
  assign hit_rdata_lo  = aligned && word == 6'h24;
  assign hit_rdata_hi  = aligned && word == 6'h25;

  assign hit_staged    = hit_spacing | hit_threshold | hit_lead | hit_rolloff | hit_probe;
  assign hit_table_reg = hit_tbl_ctrl | hit_wdata_lo | hit_wdata_hi;
  assign read_only     = hit_id | hit_status | hit_rdata_lo | hit_rdata_hi;
  assign mapped        = read_only | hit_update | hit_commit | hit_staged | hit_table_reg | hit_tbl_cmd;

  // ==========================================================================
  // Handshake state, pclk side
  // ==========================================================================

  logic                  status_ready;
  logic                  update_busy;
  logic                  commit_busy_handshake;
  logic                  table_busy;
  logic                  config_owed;
  logic                  table_owed;
  logic                  config_locked;
  logic                  table_locked;
  logic                  config_clear;
  logic                  table_clear;
  logic [NUM_INPUTS-1:0] commit_mask;
  logic [NUM_INPUTS-1:0] commit_busy_read;

  assign status_ready          = sample_rst_n & ~|init_busy_pclk;
  assign update_busy           = update_request | update_ack_pclk;
  assign commit_busy_handshake = commit_request | commit_ack_pclk;
  assign table_busy            = table_request | table_ack_pclk;

  // presetn must not change data that the sample domain may still be
  // reading, so a reset that meets a busy handshake is owed until it ends.
  assign config_clear          = (~preset_sync_n | config_owed) & ~update_busy;
  assign table_clear           = (~preset_sync_n | table_owed) & ~table_busy;
  assign config_locked         = update_busy | config_owed;
  assign table_locked          = table_busy | table_owed;

  assign commit_busy_read      = commit_busy_pclk | (commit_mask & {NUM_INPUTS{commit_busy_handshake}});

  always_ff @(posedge pclk_int) begin
    if (config_clear)
      config_owed <= 1'b0;
    else if (!preset_sync_n)
      config_owed <= 1'b1;
  end

  always_ff @(posedge pclk_int) begin
    if (table_clear)
      table_owed <= 1'b0;
    else if (!preset_sync_n)
      table_owed <= 1'b1;
  end

  // ==========================================================================
  // APB transfer
  // ==========================================================================

  logic        access_active;
  logic        wait_table_reg;
  logic        wait_table_cmd;
  logic        wait_commit;
  logic        table_issued;
  logic        commit_issued;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        table_write;
  logic        table_error_result;
  logic [63:0] table_rdata_result;
  logic [7:0]  tbl_index;
  logic [1:0]  tbl_input;
  logic        tbl_shadow;
  logic [63:0] tbl_wdata;
  logic [63:0] tbl_rdata;

  logic        start;
  logic        finish;
  logic        start_error;
  logic        start_waits;
  logic        staged_write;
  logic        update_start;
  logic        table_reg_write;
  logic        table_idle;
  logic        table_issue;
  logic        table_refuse;
  logic        table_answer;
  logic        table_abandon;
  logic        commit_idle;
  logic        commit_issue;
  logic        commit_refuse;
  logic        commit_empty;
  logic        commit_answer;
  logic        commit_abandon;
  logic [31:0] read_value;

  assign start           = psel & ~access_active;
  assign finish          = psel & penable & pready_q;

  assign start_error     = ~mapped
                         | (pwrite & read_only)
                         | (~pwrite & hit_tbl_cmd)
                         | (pwrite & hit_update & (~status_ready | config_locked))
                         | (pwrite & hit_staged & config_locked);
  assign start_waits     = pwrite & (hit_table_reg | hit_tbl_cmd | hit_commit);

  assign staged_write    = start & pwrite & hit_staged & ~start_error;
  assign update_start    = start & pwrite & hit_update & ~start_error & pwdata[0];

  // waiting transfers, decided once the handshake is idle
  assign table_reg_write = wait_table_reg & ~pready_q & ~table_locked;

  assign table_idle      = wait_table_cmd & ~pready_q & ~table_locked;
  assign table_refuse    = table_idle & (~status_ready | (pwdata[0] & ~tbl_shadow));
  assign table_issue     = table_idle & ~table_refuse;
  // An answer or an abandon ends only the transfer that issued the request.
  // A request that presetn cut from its transfer is still held until the
  // sample domain answers, and a later transfer must not take that answer.
  assign table_answer    = wait_table_cmd & ~pready_q & table_issued & table_request & table_ack_pclk;
  assign table_abandon   = wait_table_cmd & ~pready_q & table_issued & table_request & ~sample_rst_n;

  assign commit_idle     = wait_commit & ~pready_q & ~commit_busy_handshake;
  assign commit_refuse   = commit_idle & ~status_ready;
  assign commit_empty    = commit_idle & status_ready & ~|pwdata[NUM_INPUTS-1:0];
  assign commit_issue    = commit_idle & status_ready & |pwdata[NUM_INPUTS-1:0];
  assign commit_answer   = wait_commit & ~pready_q & commit_issued & commit_request & commit_ack_pclk;
  assign commit_abandon  = wait_commit & ~pready_q & commit_issued & commit_request & ~sample_rst_n;

  // read data
  always_comb begin
    read_value = '0;
    if (hit_id)
      read_value = ID_VALUE;
    if (hit_status)
      read_value[6:0] = {config_locked, rate_mode_pclk, commit_busy_read, status_ready};
    if (hit_update)
      read_value[0] = config_locked;
    if (hit_commit)
      read_value[NUM_INPUTS-1:0] = commit_busy_read;
    if (hit_spacing)
      read_value[3*NUM_HYP-1:0] = staged_spacing;
    if (hit_threshold)
      read_value[3:0] = staged_threshold;
    if (hit_lead)
      read_value[15:0] = staged_lead;
    if (hit_rolloff)
      read_value[3*NUM_INPUTS-1:0] = staged_rolloff;
    if (hit_probe)
      read_value = {staged_center[16*probe +: 16], staged_record[8*probe +: 8], 7'd0, staged_enable[probe]};
    if (hit_tbl_ctrl)
      read_value[12:0] = {tbl_shadow, 2'd0, tbl_input, tbl_index};
    if (hit_wdata_lo)
      read_value = tbl_wdata[31:0];
    if (hit_wdata_hi)
      read_value = tbl_wdata[63:32];
    if (hit_rdata_lo)
      read_value = tbl_rdata[31:0];
    if (hit_rdata_hi)
      read_value = tbl_rdata[63:32];
  end

  // ---------------------------------------------------------------- response
  always_ff @(posedge pclk_int) begin
    if (!preset_sync_n || finish) begin
      access_active  <= 1'b0;
      wait_table_reg <= 1'b0;
      wait_table_cmd <= 1'b0;
      wait_commit    <= 1'b0;
      pready_q       <= 1'b0;
      pslverr_q      <= 1'b0;
    end
    else if (start) begin
      access_active  <= 1'b1;
      wait_table_reg <= ~start_error & start_waits & hit_table_reg;
      wait_table_cmd <= ~start_error & start_waits & hit_tbl_cmd;
      wait_commit    <= ~start_error & start_waits & hit_commit;
      pready_q       <= start_error | ~start_waits;
      pslverr_q      <= start_error;
    end
    else if (table_reg_write || table_answer || commit_answer || commit_empty) begin
      pready_q       <= 1'b1;
      pslverr_q      <= table_answer & table_error_result;
    end
    else if (table_refuse || table_abandon || commit_refuse || commit_abandon) begin
      pready_q       <= 1'b1;
      pslverr_q      <= 1'b1;
    end
  end

  // The waiting transfer issued the pending request
  always_ff @(posedge pclk_int) begin
    if (!preset_sync_n || finish) begin
      table_issued  <= 1'b0;
      commit_issued <= 1'b0;
    end
    else begin
      if (table_issue)
        table_issued <= 1'b1;
      if (commit_issue)
        commit_issued <= 1'b1;
    end
  end

  always_ff @(posedge pclk_int) begin
    if (start)
      prdata_q <= (pwrite || start_error) ? 32'd0 : read_value;
  end

  // The raw presetn gates pready, so that no transfer completes in the two
  // cycles before the synchronized reset takes hold.
  assign pready  = pready_q & presetn;
  assign pslverr = pslverr_q;
  assign prdata  = prdata_q;

  // ==========================================================================
  // Registers
  // ==========================================================================

  // ---------------------------------------------------------------- staged configuration
  always_ff @(posedge pclk_int) begin
    if (config_clear) begin
      staged_spacing   <= SPACING_DEFAULT[3*NUM_HYP-1:0];
      staged_threshold <= THRESHOLD_DEFAULT;
      staged_lead      <= LEAD_DEFAULT;
      staged_rolloff   <= '0;
      staged_enable    <= '0;
      staged_record    <= '0;
      staged_center    <= '0;
    end
    else if (staged_write) begin
      if (hit_spacing)
        staged_spacing <= pwdata[3*NUM_HYP-1:0];
      if (hit_threshold)
        staged_threshold <= pwdata[3:0];
      if (hit_lead)
        staged_lead <= pwdata[15:0];
      if (hit_rolloff)
        staged_rolloff <= pwdata[3*NUM_INPUTS-1:0];
      // The probe fields are written through a decode at constant positions.
      // A write at a variable base becomes a shift from below bit 0 in the
      // Yosys netlist, and Verilator reads that shift wrongly.
      for (int p = 0; p < NUM_PROBES; p++) begin
        if (hit_probe && probe == 4'(p)) begin
          staged_enable[p]          <= pwdata[0];
          staged_record[8*p +: 8]   <= pwdata[15:8];
          staged_center[16*p +: 16] <= pwdata[31:16];
        end
      end
    end
  end

  // ---------------------------------------------------------------- table window
  always_ff @(posedge pclk_int) begin
    if (table_clear) begin
      tbl_index  <= '0;
      tbl_input  <= '0;
      tbl_shadow <= 1'b0;
      tbl_wdata  <= '0;
    end
    else if (table_reg_write) begin
      if (hit_tbl_ctrl) begin
        tbl_index  <= pwdata[7:0];
        tbl_input  <= pwdata[9:8];
        tbl_shadow <= pwdata[12];
      end
      if (hit_wdata_lo)
        tbl_wdata[31:0] <= pwdata;
      if (hit_wdata_hi)
        tbl_wdata[63:32] <= pwdata;
    end
  end

  always_ff @(posedge pclk_int) begin
    if (!preset_sync_n)
      tbl_rdata <= '0;
    else if (table_answer && !table_write && !table_error_result)
      tbl_rdata <= table_rdata_result;
  end

  // ---------------------------------------------------------------- requests
  // No presetn here: a request stays up until the sample domain answers or
  // is seen in reset, so every crossing ends as a whole.
  always_ff @(posedge pclk_int) begin
    if (update_ack_pclk || !sample_rst_n)
      update_request <= 1'b0;
    else if (update_start)
      update_request <= 1'b1;
  end

  always_ff @(posedge pclk_int) begin
    if (commit_ack_pclk || !sample_rst_n)
      commit_request <= 1'b0;
    else if (commit_issue)
      commit_request <= 1'b1;
  end

  always_ff @(posedge pclk_int) begin
    if (table_ack_pclk || !sample_rst_n)
      table_request <= 1'b0;
    else if (table_issue)
      table_request <= 1'b1;
  end

  always_ff @(posedge pclk_int) begin
    if (commit_issue)
      commit_mask <= pwdata[NUM_INPUTS-1:0];
  end

  always_ff @(posedge pclk_int) begin
    if (table_clear)
      table_write <= 1'b0;
    else if (table_issue)
      table_write <= pwdata[0];
  end

  // ==========================================================================
  // Sample-domain endpoints
  // ==========================================================================

  logic table_wait;
  logic table_done;

  // ---------------------------------------------------------------- configuration update
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      update_ack <= 1'b0;
      cfg_update <= 1'b0;
    end
    else begin
      update_ack <= update_request_sample;
      cfg_update <= update_request_sample & ~update_ack;
    end
  end

  // ---------------------------------------------------------------- commit
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      commit_ack <= 1'b0;
      commit_req <= '0;
    end
    else begin
      commit_ack <= commit_request_sample;
      commit_req <= commit_mask & {NUM_INPUTS{commit_request_sample & ~commit_ack}};
    end
  end

  // ---------------------------------------------------------------- table access
  assign table_done = apb_done[tbl_input];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      table_ack  <= 1'b0;
      table_wait <= 1'b0;
      apb_req    <= '0;
    end
    else begin
      apb_req <= '0;
      if (table_request_sample && !table_ack && !table_wait) begin
        apb_req[tbl_input] <= 1'b1;
        table_wait         <= 1'b1;
      end
      if (table_wait && table_done) begin
        table_wait <= 1'b0;
        table_ack  <= 1'b1;
      end
      if (!table_request_sample)
        table_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (table_wait && table_done) begin
      table_rdata_result <= apb_rdata[64*tbl_input +: 64];
      table_error_result <= apb_error[tbl_input];
    end
  end

  assign apb_write  = table_write;
  assign apb_shadow = tbl_shadow;
  assign apb_index  = tbl_index;
  assign apb_wdata  = tbl_wdata;

endmodule
