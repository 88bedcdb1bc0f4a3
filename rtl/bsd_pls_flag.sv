// ============================================================================
// bsd_pls_flag.sv  Pilot flag from the PLS code of a peak
// ============================================================================

module bsd_pls_flag #(
  parameter int NUM_HYP = bsd_pkg::NUM_HYP
) (
  input  logic                 clk,
  input  logic                 rst_sync_n,
  input  logic                 restart,
  input  logic                 start,
  input  logic [1:0]           peak_hyp,
  input  logic [2:0]           peak_spacing,
  input  logic [7:0]           peak_i,
  input  logic [7:0]           peak_q,
  input  logic                 prod_valid,
  input  logic [3*NUM_HYP-1:0] prod_i,
  input  logic [3*NUM_HYP-1:0] prod_q,
  output logic                 flag_known,
  output logic                 flag_pilots
);

  // Bit i is set where the two scrambling bits of PLS pair i differ, which
  // gives the pair's product the weight -1. Pairs 2 to 11 are read.
  localparam logic [15:0] PAIR_NEGATIVE = 16'h01B8;

  // Symbol offsets count from SOF symbol 25, so pair 2 is offset 6, pair 11
  // offset 24, and the count ends at offset 25.
  localparam logic [4:0] FIRST_OFFSET = 5'd6;
  localparam logic [4:0] LAST_OFFSET  = 5'd24;
  localparam logic [4:0] END_OFFSET   = 5'd25;

  // registered peak
  logic        loaded;
  logic [1:0]  hyp;
  logic [2:0]  spacing;
  logic [7:0]  corr_i;
  logic [7:0]  corr_q;

  // reference component of the correlation
  logic [7:0]  magnitude_i;
  logic [7:0]  magnitude_q;
  logic        i_larger;
  logic [7:0]  reference_value;
  logic        reference_use_i;
  logic        reference_zero;
  logic        reference_negative;

  // symbol position
  logic        counting;
  logic [4:0]  symbol_offset;
  logic [2:0]  sample_index;
  logic [4:0]  first_symbol;
  logic [2:0]  first_sample;
  logic [2:0]  end_sample;
  logic [2:0]  sample_next;
  logic        symbol_end;
  logic        centred;
  logic        in_pair;
  logic [3:0]  pair_index;
  logic        finished;

  // products of the peak's hypothesis
  logic        product_read;
  logic        product_negative;
  logic [2:0]  product_i;
  logic [2:0]  product_q;
  logic signed [11:0] product_i_wide;
  logic signed [11:0] product_q_wide;

  // PLS sums
  logic signed [11:0] term_i;
  logic signed [11:0] term_q;
  logic signed [11:0] sum_i;
  logic signed [11:0] sum_q;
  logic signed [11:0] selected_sum;
  logic        judged_known;
  logic        judged_pilots;
  logic        stored_known;
  logic        stored_pilots;

  // ---------------------------------------------------------------- registered peak
  always_ff @(posedge clk) begin
    if (start) begin
      hyp     <= peak_hyp;
      spacing <= peak_spacing;
      corr_i  <= peak_i;
      corr_q  <= peak_q;
    end
  end

  // ---------------------------------------------------------------- reference component
  assign magnitude_i     = corr_i[7] ? 8'(-corr_i) : corr_i;
  assign magnitude_q     = corr_q[7] ? 8'(-corr_q) : corr_q;
  assign i_larger        = magnitude_i >= magnitude_q;
  assign reference_value = i_larger ? corr_i : corr_q;

  always_ff @(posedge clk) begin
    if (loaded) begin
      reference_use_i    <= i_larger;
      reference_zero     <= reference_value == 8'd0;
      reference_negative <= reference_value[7];
    end
  end

  // ---------------------------------------------------------------- symbol position
  // The position follows the product at stage c+2 and runs h = (S - 1) / 2
  // samples ahead of its offset from t0, so sample_index is u + h and the
  // samples read from every symbol are indices 0 to 2h. The stage holds
  // offset 8 in the peak event's cycle, and the position is loaded for
  // offset 10, two cycles later.
  always_comb begin
    case (spacing)
      3'd3: begin
        first_symbol = 5'd3;
        first_sample = 3'd2;
        end_sample   = 3'd1;
      end
      3'd4: begin
        first_symbol = 5'd2;
        first_sample = 3'd3;
        end_sample   = 3'd1;
      end
      3'd5: begin
        first_symbol = 5'd2;
        first_sample = 3'd2;
        end_sample   = 3'd2;
      end
      3'd6: begin
        first_symbol = 5'd2;
        first_sample = 3'd0;
        end_sample   = 3'd2;
      end
      default: begin
        first_symbol = 5'd5;
        first_sample = 3'd0;
        end_sample   = 3'd0;
      end
    endcase
  end

  // At even S the last index of each symbol lies beyond u = h and is skipped.
  assign sample_next = sample_index + 3'd1;
  assign symbol_end  = sample_next == spacing;
  assign centred     = ~(symbol_end & ~spacing[0]);
  assign in_pair     = ~symbol_offset[0] & (symbol_offset >= FIRST_OFFSET) & (symbol_offset <= LAST_OFFSET);
  assign pair_index  = 4'(symbol_offset[4:1] - 4'd1);
  assign finished    = counting & (symbol_offset == END_OFFSET) & (sample_index == end_sample);

  always_ff @(posedge clk) begin
    if (loaded) begin
      symbol_offset <= first_symbol;
      sample_index  <= first_sample;
    end else if (counting) begin
      if (symbol_end) begin
        symbol_offset <= symbol_offset + 5'd1;
        sample_index  <= 3'd0;
      end else begin
        sample_index <= sample_next;
      end
    end
  end

  // ---------------------------------------------------------------- count control
  // A new peak drops the running count in its own cycle, so a count that
  // ends one cycle later never sets the flag of the replaced peak.
  always_ff @(posedge clk) begin
    if (~rst_sync_n | restart) begin
      loaded   <= 1'b0;
      counting <= 1'b0;
    end else begin
      loaded <= start;

      if (start | finished) begin
        counting <= 1'b0;
      end else if (loaded) begin
        counting <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- product register
  always_ff @(posedge clk) begin
    product_read     <= prod_valid & counting & in_pair & centred;
    product_negative <= PAIR_NEGATIVE[pair_index];
    product_i        <= prod_i[3*hyp +: 3];
    product_q        <= prod_q[3*hyp +: 3];
  end

  // ---------------------------------------------------------------- PLS sums
  assign product_i_wide = 12'(signed'(product_i));
  assign product_q_wide = 12'(signed'(product_q));
  assign term_i         = product_negative ? -product_q_wide : product_q_wide;
  assign term_q         = product_negative ? product_i_wide : -product_i_wide;

  always_ff @(posedge clk) begin
    if (loaded) begin
      sum_i <= 12'sd0;
      sum_q <= 12'sd0;
    end else if (product_read) begin
      sum_i <= sum_i + term_i;
      sum_q <= sum_q + term_q;
    end
  end

  // ---------------------------------------------------------------- flag
  // The sums are complete in the cycle in which the count ends, because the
  // last product read lies at least two samples before offset 25 S. A zero
  // sum or a zero reference leaves the flag unknown.
  assign selected_sum  = reference_use_i ? sum_i : sum_q;
  assign judged_known  = ~reference_zero & (selected_sum != 12'sd0);
  assign judged_pilots = selected_sum[11] ^ reference_negative;

  // A count that ends after its peak confirmed sets a flag that LOCKED never
  // reads, and the next stored peak clears it.
  always_ff @(posedge clk) begin
    if (~rst_sync_n | restart | start) begin
      stored_known <= 1'b0;
    end else if (finished) begin
      stored_known <= judged_known;
    end
  end

  always_ff @(posedge clk) begin
    if (finished) begin
      stored_pilots <= judged_pilots;
    end
  end

  // A search that starts in the cycle in which the count ends reads the
  // new flag.
  assign flag_known  = finished ? judged_known : stored_known;
  assign flag_pilots = finished ? judged_pilots : stored_pilots;

endmodule
