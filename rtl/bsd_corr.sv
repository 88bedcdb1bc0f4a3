// ============================================================================
// bsd_corr.sv  SOF correlator for one spacing hypothesis
// ============================================================================

module bsd_corr
  import bsd_pkg::*;
(
  input  logic              clk,
  input  logic              hist_clk,
  input  logic              rst_sync_n,
  input  logic              restart,
  input  logic [2:0]        spacing,
  input  logic [3:0]        threshold,
  input  logic              in_valid,
  input  logic signed [2:0] in_i,
  input  logic signed [2:0] in_q,
  output logic              out_valid,
  output logic              hit,
  output logic [7:0]        mag,
  output logic signed [7:0] corr_i,
  output logic signed [7:0] corr_q
);

  // Tap k weighs d(25-k) (-1)^(k+1). The sign of d is negative where bits k
  // and k+1 of the SOF word differ, and pi/2-BPSK turns the product by +j and
  // -j on alternate symbols, so every odd tap is inverted once more.
  localparam logic [25:0] SOF          = 26'h18D2E82;
  localparam logic [24:0] ALTERNATE    = 25'h0AAAAAA;
  localparam logic [24:0] TAP_NEGATIVE = SOF[24:0] ^ SOF[25:1] ^ ALTERNATE;
  localparam int          GROUP_SIZE   = 5;
  localparam int          NUM_GROUPS   = NUM_TAPS / GROUP_SIZE;
  localparam logic [8:0]  FILL_LAST    = 9'(FILL_COUNT - 1);
  localparam logic [8:0]  HIT_LAST     = 9'(HIT_COUNT - 1);

  logic                         history_valid;
  logic                         partial_valid;
  logic                         sum_valid;
  logic                         mag_valid;

  logic [2:0]                   history_i [HIST_DEPTH];
  logic [2:0]                   history_q [HIST_DEPTH];
  logic signed [2:0]            tap_i [NUM_TAPS];
  logic signed [2:0]            tap_q [NUM_TAPS];

  logic signed [5:0]            group_i   [NUM_GROUPS];
  logic signed [5:0]            group_q   [NUM_GROUPS];
  logic signed [5:0]            partial_i [NUM_GROUPS];
  logic signed [5:0]            partial_q [NUM_GROUPS];

  logic signed [7:0]            total_i;
  logic signed [7:0]            total_q;
  logic signed [7:0]            correlation_i;
  logic signed [7:0]            correlation_q;

  logic                         negative_i;
  logic                         negative_q;
  logic [7:0]                   magnitude_next;
  logic [7:0]                   magnitude;
  logic signed [7:0]            aligned_i;
  logic signed [7:0]            aligned_q;

  logic [8:0]                   fill_count;
  logic                         filled;
  logic                         settled;
  logic                         active;
  logic [15:0]                  noise_floor;
  logic [16:0]                  floor_sum;
  logic [20:0]                  hit_margin;
  logic                         above;

  // ---------------------------------------------------------------- valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      history_valid <= 1'b0;
      partial_valid <= 1'b0;
      sum_valid     <= 1'b0;
      mag_valid     <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      history_valid <= in_valid;
      partial_valid <= history_valid;
      sum_valid     <= partial_valid;
      mag_valid     <= sum_valid;
      out_valid     <= mag_valid;
    end
  end

  // ---------------------------------------------------------------- history, edge c+3
  // hist_clk pulses only for a valid product, so the history has no load
  // enable. It is never reset, because the fill count keeps its contents
  // out of use.
  always_ff @(posedge hist_clk) begin
    history_i[0] <= in_i;
    history_q[0] <= in_q;
    for (int k = 1; k < HIST_DEPTH; k++) begin
      history_i[k] <= history_i[k-1];
      history_q[k] <= history_q[k-1];
    end
  end

  // ---------------------------------------------------------------- taps by spacing
  always_comb begin
    for (int k = 0; k < NUM_TAPS; k++) begin
      case (spacing)
        3'd3: begin
          tap_i[k] = history_i[3*k];
          tap_q[k] = history_q[3*k];
        end
        3'd4: begin
          tap_i[k] = history_i[4*k];
          tap_q[k] = history_q[4*k];
        end
        3'd5: begin
          tap_i[k] = history_i[5*k];
          tap_q[k] = history_q[5*k];
        end
        3'd6: begin
          tap_i[k] = history_i[6*k];
          tap_q[k] = history_q[6*k];
        end
        default: begin
          tap_i[k] = history_i[2*k];
          tap_q[k] = history_q[2*k];
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- partial sums, edge c+4
  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      group_i[g] = '0;
      group_q[g] = '0;
      for (int j = 0; j < GROUP_SIZE; j++) begin
        if (TAP_NEGATIVE[GROUP_SIZE*g + j]) begin
          group_i[g] = group_i[g] - 6'(tap_q[GROUP_SIZE*g + j]);
          group_q[g] = group_q[g] + 6'(tap_i[GROUP_SIZE*g + j]);
        end else begin
          group_i[g] = group_i[g] + 6'(tap_q[GROUP_SIZE*g + j]);
          group_q[g] = group_q[g] - 6'(tap_i[GROUP_SIZE*g + j]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      partial_i[g] <= group_i[g];
      partial_q[g] <= group_q[g];
    end
  end

  // ---------------------------------------------------------------- correlation, edge c+5
  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      total_i = total_i + 8'(partial_i[g]);
      total_q = total_q + 8'(partial_q[g]);
    end
  end

  always_ff @(posedge clk) begin
    correlation_i <= total_i;
    correlation_q <= total_q;
  end

  // ---------------------------------------------------------------- magnitude, edge c+6
  assign negative_i     = correlation_i[7];
  assign negative_q     = correlation_q[7];
  assign magnitude_next = (correlation_i ^ {8{negative_i}})
                        + (correlation_q ^ {8{negative_q}})
                        + {7'd0, negative_i}
                        + {7'd0, negative_q};

  always_ff @(posedge clk) begin
    magnitude <= magnitude_next;
    aligned_i <= correlation_i;
    aligned_q <= correlation_q;
  end

  // ---------------------------------------------------------------- fill count
  // Counted at the magnitude stage, where the product is used. Products that
  // are in flight at a restart count toward the new fill. The floor starts at
  // the 160th product and hits wait for the 512th, so that the floor has
  // settled over more than five time constants first.
  assign filled  = fill_count >= FILL_LAST;
  assign settled = fill_count == HIT_LAST;
  assign active  = mag_valid && filled;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || restart) begin
      fill_count <= '0;
    end else if (mag_valid && !settled) begin
      fill_count <= fill_count + 9'd1;
    end
  end

  // ---------------------------------------------------------------- noise floor and hit, edge c+7
  // The floor must stay a single-cycle add, because the next product may
  // arrive in the next cycle and needs the updated value.
  assign floor_sum = {1'b0, noise_floor}
                   + {9'd0, magnitude}
                   - {7'd0, noise_floor[15:6]};

  // 256 mag > T nf is taken from the sign of 256 mag - 1 - T nf, so the
  // product and the compare form one carry-save sum.
  assign hit_margin = {5'd0, magnitude, 8'd0} - 21'd1 - threshold * noise_floor;
  assign above      = !hit_margin[20];

  always_ff @(posedge clk) begin
    if (!rst_sync_n || restart) begin
      noise_floor <= '0;
    end else if (active) begin
      noise_floor <= floor_sum[16] ? 16'hFFFF : floor_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || restart) begin
      hit <= 1'b0;
    end else begin
      hit <= active && settled && above;
    end
  end

  // ---------------------------------------------------------------- outputs, edge c+7
  always_ff @(posedge clk) begin
    mag    <= magnitude;
    corr_i <= aligned_i;
    corr_q <= aligned_q;
  end

endmodule
