// ============================================================================
// bsd_lane.sv  Probe lane with two detection chains
// ============================================================================

module bsd_lane #(
  parameter int NUM_HYP = bsd_pkg::NUM_HYP
) (
  input  logic                      clk_wide,
  input  logic                      clk_narrow,
  input  logic                      tclk,
  input  logic                      rst_n,
  input  logic                      clk_sel,
  output logic                      clk_ack,
  input  logic [1:0]                probe_valid,
  input  logic [15:0]               probe_i,
  input  logic [15:0]               probe_q,
  output logic                      rpt_valid,
  input  logic                      rpt_ready,
  output logic [bsd_pkg::RPT_W-1:0] rpt_data,
  input  logic [31:0]               time_now,
  input  logic                      cfg_rate_mode,
  input  logic [1:0]                cfg_enable,
  input  logic [3*NUM_HYP-1:0]      cfg_spacing,
  input  logic [3:0]                cfg_threshold,
  input  logic [15:0]               cfg_record,
  input  logic [31:0]               cfg_center,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [1:0]                scan_in,
  output logic [1:0]                scan_out
);

  logic                        clk;
  logic                        rst_sync_n;
  logic [31:0]                 lane_time;
  logic [3*NUM_HYP:0]          shared_config;
  logic [3*NUM_HYP:0]          shared_seen;
  logic                        shared_change;
  logic [1:0]                  report_valid;
  logic [2*bsd_pkg::RPT_W-1:0] report;

  logic                      config_rate_mode;
  logic [1:0]                config_enable;
  logic [3*NUM_HYP-1:0]      config_spacing;
  logic [3:0]                config_threshold;
  logic [15:0]               config_record;
  logic [31:0]               config_center;

  // ---------------------------------------------------------------- clock and reset
  bsd_clk_mux u_clk_mux (
    .clk_wide   (clk_wide),
    .clk_narrow (clk_narrow),
    .tclk       (tclk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .clk_sel    (clk_sel),
    .rst_n      (rst_n),
    .clk_out    (clk),
    .clk_ack    (clk_ack)
  );

  bsd_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  // ---------------------------------------------------------------- time base and configuration
  // The configuration is registered at the pins like the time base, so that
  // the spacing and threshold reach the correlators from flops and the top's
  // route counts against the pin register alone.
  always_ff @(posedge clk) begin
    lane_time          <= time_now;
    config_rate_mode   <= cfg_rate_mode;
    config_enable      <= cfg_enable;
    config_spacing     <= cfg_spacing;
    config_threshold   <= cfg_threshold;
    config_record      <= cfg_record;
    config_center      <= cfg_center;
  end

  // ---------------------------------------------------------------- shared configuration change
  assign shared_config = {config_spacing, config_rate_mode};
  assign shared_change = shared_config != shared_seen;

  always_ff @(posedge clk) begin
    shared_seen <= shared_config;
  end

  // ---------------------------------------------------------------- probe chains
  for (genvar n = 0; n < 2; n++) begin : g_probe

    logic [24:0]          probe_config;
    logic [24:0]          probe_seen;
    logic                 change;
    logic                 restart;

    logic                 sample_valid;
    logic [3:0]           sample_i;
    logic [3:0]           sample_q;
    logic                 delay_clk;
    logic                 history_clk;
    logic                 prod_valid;
    logic [3*NUM_HYP-1:0] prod_i;
    logic [3*NUM_HYP-1:0] prod_q;

    logic [NUM_HYP-1:0]   corr_valid;
    logic [NUM_HYP-1:0]   hit;
    logic [8*NUM_HYP-1:0] mag;
    logic [8*NUM_HYP-1:0] corr_i;
    logic [8*NUM_HYP-1:0] corr_q;

    logic                 peak_valid;
    logic [1:0]           peak_hyp;
    logic [2:0]           peak_spacing;
    logic [7:0]           peak_i;
    logic [7:0]           peak_q;
    logic [31:0]          peak_time;
    logic                 peak_mode;
    logic [7:0]           peak_record;
    logic [15:0]          peak_center;

    logic                 flag_start;
    logic                 flag_known;
    logic                 flag_pilots;

    logic                 event_valid;
    logic                 event_kind;
    logic [3:0]           event_length;
    logic [2:0]           event_spacing;
    logic [1:0]           event_hyp;
    logic [19:0]          event_interval;
    logic [31:0]          event_time;
    logic [7:0]           event_i;
    logic [7:0]           event_q;
    logic                 locked;
    logic [1:0]           locked_hyp;

    logic [84:0]          payload;

    // restart on a change of this probe's configuration, and out of reset
    assign probe_config = {config_enable[n], config_record[8*n +: 8], config_center[16*n +: 16]};

    always_ff @(posedge clk) begin
      probe_seen <= probe_config;
    end

    assign change = shared_change | (probe_config != probe_seen);

    always_ff @(posedge clk) begin
      if (~rst_sync_n) begin
        restart <= 1'b1;
      end else begin
        restart <= change;
      end
    end

    // input register and cut
    bsd_probe_in u_probe_in (
      .clk        (clk),
      .rst_sync_n (rst_sync_n),
      .enable     (config_enable[n]),
      .in_valid   (probe_valid[n]),
      .in_i       (probe_i[8*n +: 8]),
      .in_q       (probe_q[8*n +: 8]),
      .out_valid  (sample_valid),
      .out_i      (sample_i),
      .out_q      (sample_q)
    );

    // The delay line loads at c+1 and the correlator histories at c+3, so
    // each has its own gate enabled by the valid of the stage feeding it.
    bsd_clk_gate u_delay_gate (
      .clk         (clk),
      .enable      (sample_valid),
      .test_enable (scan_en),
      .gated_clk   (delay_clk)
    );

    bsd_clk_gate u_history_gate (
      .clk         (clk),
      .enable      (prod_valid),
      .test_enable (scan_en),
      .gated_clk   (history_clk)
    );

    // differential products
    bsd_diff #(
      .NUM_HYP (NUM_HYP)
    ) u_diff (
      .clk        (clk),
      .hist_clk   (delay_clk),
      .rst_sync_n (rst_sync_n),
      .spacing    (config_spacing),
      .in_valid   (sample_valid),
      .in_i       (sample_i),
      .in_q       (sample_q),
      .prod_valid (prod_valid),
      .prod_i     (prod_i),
      .prod_q     (prod_q)
    );

    // correlator bank
    for (genvar h = 0; h < NUM_HYP; h++) begin : g_hyp
      bsd_corr u_corr (
        .clk        (clk),
        .hist_clk   (history_clk),
        .rst_sync_n (rst_sync_n),
        .restart    (restart),
        .spacing    (config_spacing[3*h +: 3]),
        .threshold  (config_threshold),
        .in_valid   (prod_valid),
        .in_i       (prod_i[3*h +: 3]),
        .in_q       (prod_q[3*h +: 3]),
        .out_valid  (corr_valid[h]),
        .hit        (hit[h]),
        .mag        (mag[8*h +: 8]),
        .corr_i     (corr_i[8*h +: 8]),
        .corr_q     (corr_q[8*h +: 8])
      );
    end

    // peak picker
    bsd_peak #(
      .NUM_HYP (NUM_HYP)
    ) u_peak (
      .clk          (clk),
      .rst_sync_n   (rst_sync_n),
      .restart      (restart),
      .spacing      (config_spacing),
      .lane_time    (lane_time),
      .in_valid     (corr_valid[0]),
      .hit          (hit),
      .mag          (mag),
      .corr_i       (corr_i),
      .corr_q       (corr_q),
      .peak_valid   (peak_valid),
      .peak_hyp     (peak_hyp),
      .peak_spacing (peak_spacing),
      .peak_i       (peak_i),
      .peak_q       (peak_q),
      .peak_time    (peak_time)
    );

    // Mode, record and center of each peak travel with its report. A change
    // of any of them restarts the chain one cycle after the configuration
    // register has taken it, and the restart drops a peak of that cycle or
    // of its own, so such a peak keeps the values of the reports in flight.
    always_ff @(posedge clk) begin
      if (peak_valid & ~change & ~restart) begin
        peak_mode   <= config_rate_mode;
        peak_record <= config_record[8*n +: 8];
        peak_center <= config_center[16*n +: 16];
      end
    end

    // pilot flag of the stored peak
    bsd_pls_flag #(
      .NUM_HYP (NUM_HYP)
    ) u_pls_flag (
      .clk          (clk),
      .rst_sync_n   (rst_sync_n),
      .restart      (restart),
      .start        (flag_start),
      .peak_hyp     (peak_hyp),
      .peak_spacing (peak_spacing),
      .peak_i       (peak_i),
      .peak_q       (peak_q),
      .prod_valid   (prod_valid),
      .prod_i       (prod_i),
      .prod_q       (prod_q),
      .flag_known   (flag_known),
      .flag_pilots  (flag_pilots)
    );

    // frame tracker
    bsd_frame_track u_frame_track (
      .clk            (clk),
      .rst_sync_n     (rst_sync_n),
      .restart        (restart),
      .rate_mode      (config_rate_mode),
      .lane_time      (lane_time),
      .peak_valid     (peak_valid),
      .peak_hyp       (peak_hyp),
      .peak_spacing   (peak_spacing),
      .peak_i         (peak_i),
      .peak_q         (peak_q),
      .peak_time      (peak_time),
      .flag_known     (flag_known),
      .flag_pilots    (flag_pilots),
      .flag_start     (flag_start),
      .event_valid    (event_valid),
      .event_kind     (event_kind),
      .event_length   (event_length),
      .event_spacing  (event_spacing),
      .event_hyp      (event_hyp),
      .event_interval (event_interval),
      .event_time     (event_time),
      .event_i        (event_i),
      .event_q        (event_q),
      .locked         (locked),
      .locked_hyp     (locked_hyp)
    );

    // estimator
    bsd_pilot_est #(
      .NUM_HYP (NUM_HYP)
    ) u_pilot_est (
      .clk            (clk),
      .rst_sync_n     (rst_sync_n),
      .restart        (restart),
      .peak_mode      (peak_mode),
      .lane_time      (lane_time),
      .prod_valid     (prod_valid),
      .prod_i         (prod_i),
      .prod_q         (prod_q),
      .locked         (locked),
      .locked_hyp     (locked_hyp),
      .event_valid    (event_valid),
      .event_kind     (event_kind),
      .event_length   (event_length),
      .event_spacing  (event_spacing),
      .event_hyp      (event_hyp),
      .event_interval (event_interval),
      .event_time     (event_time),
      .event_i        (event_i),
      .event_q        (event_q),
      .rpt_valid      (report_valid[n]),
      .rpt_payload    (payload)
    );

    // full report, lost flag left to the packer
    assign report[bsd_pkg::RPT_W*n +: bsd_pkg::RPT_W] = {
      peak_center,
      peak_record,
      payload[84:2],
      1'b0,
      payload[1:0],
      1'(n)
    };

  end

  // ---------------------------------------------------------------- packer and link
  bsd_packer u_packer (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .rst_n      (rst_n),
    .in_valid   (report_valid),
    .in_report  (report),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_ready  (rpt_ready)
  );

  // ---------------------------------------------------------------- scan
  // Chains are stitched at scan insertion.
  assign scan_out = 2'b00;

endmodule
