// ============================================================================
// bsd_pilot_est.sv  Symbol rate and center offset estimator
// ============================================================================

module bsd_pilot_est #(
  parameter int NUM_HYP = bsd_pkg::NUM_HYP
) (
  input  logic                 clk,
  input  logic                 rst_sync_n,
  input  logic                 restart,
  input  logic                 peak_mode,
  input  logic [31:0]          lane_time,
  input  logic                 prod_valid,
  input  logic [3*NUM_HYP-1:0] prod_i,
  input  logic [3*NUM_HYP-1:0] prod_q,
  input  logic                 locked,
  input  logic [1:0]           locked_hyp,
  input  logic                 event_valid,
  input  logic                 event_kind,
  input  logic [3:0]           event_length,
  input  logic [2:0]           event_spacing,
  input  logic [1:0]           event_hyp,
  input  logic [19:0]          event_interval,
  input  logic [31:0]          event_time,
  input  logic [7:0]           event_i,
  input  logic [7:0]           event_q,
  output logic                 rpt_valid,
  output logic [84:0]          rpt_payload
);

  function automatic logic [15:0] length_symbols(input logic [3:0] index);
    case (index)
      4'd0:    length_symbols = 16'd32490;
      4'd1:    length_symbols = 16'd33282;
      4'd2:    length_symbols = 16'd21690;
      4'd3:    length_symbols = 16'd22194;
      4'd4:    length_symbols = 16'd16290;
      4'd5:    length_symbols = 16'd16686;
      4'd6:    length_symbols = 16'd13050;
      4'd7:    length_symbols = 16'd13338;
      4'd8:    length_symbols = 16'd8190;
      4'd9:    length_symbols = 16'd8370;
      4'd10:   length_symbols = 16'd5490;
      4'd11:   length_symbols = 16'd5598;
      4'd12:   length_symbols = 16'd4140;
      4'd13:   length_symbols = 16'd4212;
      4'd14:   length_symbols = 16'd3330;
      default: length_symbols = 16'd3402;
    endcase
  endfunction

  function automatic logic [4:0] pilot_blocks_of(input logic [3:0] index);
    case (index)
      4'd1:    pilot_blocks_of = 5'd22;
      4'd3:    pilot_blocks_of = 5'd14;
      4'd5:    pilot_blocks_of = 5'd11;
      4'd7:    pilot_blocks_of = 5'd8;
      4'd9:    pilot_blocks_of = 5'd5;
      4'd11:   pilot_blocks_of = 5'd3;
      4'd13:   pilot_blocks_of = 5'd2;
      4'd15:   pilot_blocks_of = 5'd2;
      default: pilot_blocks_of = 5'd0;
    endcase
  endfunction

  function automatic logic [12:0] rotation_angle_of(input logic [2:0] index);
    case (index)
      3'd0:    rotation_angle_of = 13'd512;
      3'd1:    rotation_angle_of = 13'd302;
      3'd2:    rotation_angle_of = 13'd160;
      3'd3:    rotation_angle_of = 13'd81;
      3'd4:    rotation_angle_of = 13'd41;
      3'd5:    rotation_angle_of = 13'd20;
      3'd6:    rotation_angle_of = 13'd10;
      default: rotation_angle_of = 13'd5;
    endcase
  endfunction

  // Window j spans symbols 1505 + 1476 j to 1541 + 1476 j after the last
  // symbol of the SOF.
  localparam logic [14:0] FIRST_SYMBOLS  = 15'd1505;
  localparam logic [14:0] WINDOW_SYMBOLS = 15'd36;
  localparam logic [14:0] GAP_SYMBOLS    = 15'd1440;

  // quotient bits of R and of I / L
  localparam logic [4:0] RATE_BITS   = 5'd16;
  localparam logic [4:0] PERIOD_BITS = 5'd5;

  // Each edge takes two steps for each of the 15 bits of x, then one to
  // add the last carry and one to add the offset.
  localparam logic [4:0] CARRY_STEP  = 5'd30;
  localparam logic [4:0] OFFSET_STEP = 5'd31;

  // Edges from taking an event to its report. With the tracker's search this
  // fixes the delay from peak event to packer write at 77 cycles.
  localparam logic [5:0] REPORT_DELAY = 6'd54;

  typedef enum logic [2:0] {
    IDLE,
    RATE,
    SETUP,
    PERIOD,
    WAIT
  } est_state_t;

  est_state_t state;

  // captured event
  logic        report_mode;
  logic        report_kind;
  logic [3:0]  report_length;
  logic [2:0]  report_spacing;
  logic [19:0] report_interval;
  logic [31:0] report_time;
  logic [15:0] report_rate;
  logic        accept;
  logic        use_pilots;
  logic [5:0]  report_count;

  // frame length lookup
  logic [3:0]  length_index;
  logic [15:0] frame_length;
  logic [4:0]  pilot_blocks;

  // divider
  logic [19:0] remainder;
  logic [19:0] divisor;
  logic [15:0] quotient;
  logic        overflow;
  logic [4:0]  divide_step;
  logic [20:0] trial;
  logic        fits;
  logic        dividing;
  logic        divide_last;
  logic [16:0] rate_sum;

  // angle
  logic signed [15:0] source_x;
  logic signed [15:0] source_y;
  logic signed [17:0] vector_x;
  logic signed [17:0] vector_y;
  logic signed [17:0] shifted_x;
  logic signed [17:0] shifted_y;
  logic signed [17:0] x_next;
  logic signed [17:0] y_next;
  logic signed [12:0] angle;
  logic signed [12:0] rotation_angle;
  logic [2:0]  rotation;
  logic        rotating;
  logic        y_positive;

  // pilot window edges
  logic [4:0]  symbol_whole;
  logic [15:0] symbol_rest;
  logic [15:0] held_length;
  logic        edge_start;
  logic        edge_busy;
  logic        edge_end;
  logic [4:0]  edge_step;
  logic        edge_offset;
  logic        edge_done;
  logic [14:0] edge_symbols;
  logic        edge_bit;
  logic [19:0] edge_quotient;
  logic [16:0] edge_remainder;
  logic [1:0]  edge_carry;
  logic signed [17:0] less_one;
  logic signed [17:0] less_two;
  logic        above_one;
  logic        above_two;
  logic [19:0] start_offset;
  logic [19:0] end_offset;
  logic [19:0] start_position;
  logic [19:0] end_position;
  logic [4:0]  window_index;
  logic        pilot_active;
  logic        step_hold;
  logic        window_advance;

  // pilot accumulation
  logic [31:0] frame_time;
  logic [19:0] relative_time;
  logic        relative_over;
  logic        past_end;
  logic        before_end;
  logic        in_window;
  logic        pilot_valid;
  logic [2:0]  pilot_i;
  logic [2:0]  pilot_q;
  logic        window_valid;
  logic [2:0]  window_i;
  logic [2:0]  window_q;
  logic signed [15:0] pilot_sum_i;
  logic signed [15:0] pilot_sum_q;
  logic        pilot_seen;

  // scrambling phase of the pilot symbols
  logic [17:0] scramble_x;
  logic [17:0] scramble_y;
  logic [1:0]  scramble_now;
  logic [1:0]  scramble_prev;
  logic [10:0] scramble_skip;
  logic        scramble_step;
  logic        symbol_active;
  logic        symbol_start;
  logic        symbol_cross;
  logic [5:0]  symbol_count;
  logic [19:0] symbol_position;
  logic [16:0] symbol_fraction;
  logic [19:0] boundary_base;
  logic [16:0] fraction_base;
  logic [16:0] fraction_sum;
  logic        fraction_carry;
  logic [1:0]  turn;
  logic        turned_valid;
  logic signed [3:0] turned_i;
  logic signed [3:0] turned_q;

  assign accept     = event_valid & (state == IDLE);
  assign use_pilots = event_kind & event_length[0] & pilot_seen;

  // ---------------------------------------------------------------- sequence
  // A restart lets an accepted event finish its report, because that report
  // was measured before the change and would otherwise be lost at a rate
  // switch. It only stops the pilot windows and their edge steps.
  always_ff @(posedge clk) begin
    if (~rst_sync_n) begin
      state        <= IDLE;
      rpt_valid    <= 1'b0;
      pilot_active <= 1'b0;
      edge_busy    <= 1'b0;
      step_hold    <= 1'b0;
      rotating     <= 1'b0;
    end else begin
      rpt_valid <= 1'b0;
      step_hold <= edge_busy;

      if (accept) begin
        rotating <= 1'b1;
      end else if (rotation == 3'd7) begin
        rotating <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (accept) begin
            state <= RATE;
          end
        end

        RATE: begin
          if (divide_last) begin
            state <= SETUP;
          end
        end

        SETUP: begin
          state <= PERIOD;
        end

        PERIOD: begin
          if (divide_last) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (report_count == REPORT_DELAY - 6'd1) begin
            rpt_valid <= 1'b1;
            state     <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (edge_start) begin
        edge_busy <= 1'b1;
      end else if (edge_done) begin
        edge_busy    <= 1'b0;
        pilot_active <= 1'b1;
      end

      if (accept | restart) begin
        pilot_active <= 1'b0;
        edge_busy    <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- captured event
  always_ff @(posedge clk) begin
    if (accept) begin
      report_mode     <= peak_mode;
      report_kind     <= event_kind;
      report_length   <= event_length;
      report_spacing  <= event_spacing;
      report_interval <= event_interval;
      report_time     <= event_time;
    end
    if (state == SETUP) begin
      report_rate <= report_kind ? rate_sum[16:1] : quotient;
    end
  end

  // report delay
  always_ff @(posedge clk) begin
    if (accept) begin
      report_count <= 6'd0;
    end else if (state != IDLE) begin
      report_count <= report_count + 6'd1;
    end
  end

  assign rate_sum = {1'b0, report_rate} + {1'b0, quotient} + 17'd1;

  // ---------------------------------------------------------------- frame length lookup
  assign length_index = (state == IDLE) ? event_length : report_length;

  assign frame_length = length_symbols(length_index);
  assign pilot_blocks = pilot_blocks_of(report_length);

  // ---------------------------------------------------------------- divider
  // One restoring divider serves R = L 2^17 / I in 16 steps and then I / L
  // in 5. Step 0 compares the starting remainder with the divisor, and a
  // quotient that cannot fit is forced to all ones. I / L stays below 20 for
  // every I that the tracker passes. The lower bits of the dividend enter
  // from the top of the quotient register.
  assign dividing    = (state == RATE) | (state == PERIOD);
  assign divide_last = dividing & (divide_step == ((state == PERIOD) ? PERIOD_BITS : RATE_BITS));
  assign trial       = ((divide_step == 5'd0) ? {1'b0, remainder} : {remainder, quotient[15]})
                     - {1'b0, divisor};
  assign fits        = ~trial[20];

  always_ff @(posedge clk) begin
    if (accept) begin
      remainder   <= {3'd0, frame_length, 1'b0};
      divisor     <= event_interval;
      quotient    <= 16'd0;
      divide_step <= 5'd0;
    end else if (state == SETUP) begin
      remainder   <= {5'd0, report_interval[19:5]};
      divisor     <= {4'd0, frame_length};
      quotient    <= {report_interval[4:0], 11'd0};
      divide_step <= 5'd0;
    end else if (dividing) begin
      divide_step <= divide_step + 5'd1;
      if (divide_step == 5'd0) begin
        overflow <= fits;
      end else begin
        quotient <= {quotient[14:0], fits | overflow};
        if (fits) begin
          remainder <= trial[19:0];
        end else begin
          remainder <= {remainder[18:0], quotient[15]};
        end
      end
    end
  end

  // ---------------------------------------------------------------- angle
  // Rotations run one per cycle, starting from the folded vector. The angle
  // starts at 8 so that bits [11:4] give the rounded result directly.
  assign source_x = use_pilots ? pilot_sum_i : 16'(signed'(event_i));
  assign source_y = use_pilots ? pilot_sum_q : 16'(signed'(event_q));

  assign shifted_x  = vector_x >>> rotation;
  assign shifted_y  = vector_y >>> rotation;
  assign y_positive = ~vector_y[17] & (vector_y != 18'sd0);
  assign x_next     = vector_x + (shifted_y ^ {18{~y_positive}}) + {17'd0, ~y_positive};
  assign y_next     = vector_y + (shifted_x ^ {18{y_positive}}) + {17'd0, y_positive};

  assign rotation_angle = signed'(rotation_angle_of(rotation));

  always_ff @(posedge clk) begin
    if (accept) begin
      rotation <= 3'd0;
      if (source_x[15]) begin
        vector_x <= -18'(source_x);
        vector_y <= -18'(source_y);
        angle    <= 13'sd2056;
      end else begin
        vector_x <= 18'(source_x);
        vector_y <= 18'(source_y);
        angle    <= 13'sd8;
      end
    end else if (rotating) begin
      rotation <= rotation + 3'd1;
      vector_x <= x_next;
      vector_y <= y_next;
      if (y_positive) begin
        angle <= angle + rotation_angle;
      end else begin
        angle <= angle - rotation_angle;
      end
    end
  end

  // ---------------------------------------------------------------- pilot window edges
  // Each edge floor(x I / L) is formed exactly from I = whole L + rest, one
  // bit of x at a time, most significant first, keeping x I = quotient L +
  // remainder. A bit takes two steps. The first doubles and adds, the second
  // brings the remainder below L and holds the carry of 0 to 2 for the next
  // doubling, so that no step holds more than one adder. The divider keeps
  // whole, rest and L until the next accepted event.
  always_comb begin
    start_offset = report_mode ? 20'(-3 * 6) : 20'(-2 * 6);
    for (int s = 3; s <= 6; s++) begin
      if (report_spacing == 3'(s)) begin
        start_offset = report_mode ? 20'(-3 * (8 - s)) : 20'(-2 * (8 - s));
      end
    end
    end_offset = report_mode ? 20'(-24) : 20'(-16);
  end

  assign symbol_whole = quotient[4:0];
  assign symbol_rest  = remainder[15:0];
  assign held_length  = divisor[15:0];

  assign edge_offset = edge_busy & (edge_step == OFFSET_STEP);
  assign edge_done   = edge_offset & edge_end;
  assign edge_bit    = edge_symbols[4'd14 - edge_step[4:1]];

  assign less_one  = signed'({1'b0, edge_remainder} - {2'd0, held_length});
  assign less_two  = signed'({1'b0, edge_remainder} - {1'b0, held_length, 1'b0});
  assign above_one = less_one >= 18'sd0;
  assign above_two = less_two >= 18'sd0;

  assign edge_start = ((state == PERIOD) & divide_last)
                    | (window_advance & (window_index + 5'd1 < pilot_blocks));

  // step_hold covers the cycle after the edge steps, in which past_end still
  // compares with the previous end.
  assign window_advance = pilot_active & ~edge_busy & ~step_hold & past_end & (window_index < pilot_blocks);

  always_ff @(posedge clk) begin
    if (edge_start | edge_offset) begin
      edge_step      <= 5'd0;
      edge_quotient  <= 20'd0;
      edge_remainder <= 17'd0;
      edge_carry     <= 2'd0;
    end else if (edge_busy) begin
      edge_step <= edge_step + 5'd1;
      if (edge_step == CARRY_STEP) begin
        edge_quotient <= edge_quotient + 20'(edge_carry);
      end else if (~edge_step[0]) begin
        edge_quotient  <= {edge_quotient[18:0], 1'b0} + 20'({edge_carry, 1'b0})
                        + (edge_bit ? 20'(symbol_whole) : 20'd0);
        edge_remainder <= {edge_remainder[15:0], 1'b0} + (edge_bit ? 17'(symbol_rest) : 17'd0);
      end else if (above_two) begin
        edge_remainder <= 17'(less_two);
        edge_carry     <= 2'd2;
      end else if (above_one) begin
        edge_remainder <= 17'(less_one);
        edge_carry     <= 2'd1;
      end else begin
        edge_carry <= 2'd0;
      end
    end

    if (edge_start) begin
      edge_end <= 1'b0;
    end else if (edge_offset) begin
      edge_end <= 1'b1;
    end

    if ((state == PERIOD) & divide_last) begin
      edge_symbols <= FIRST_SYMBOLS;
    end else if (edge_offset) begin
      edge_symbols <= edge_symbols + (edge_end ? GAP_SYMBOLS : WINDOW_SYMBOLS);
    end

    // The start edge of a window is written before its end edge. The other
    // order would reopen the finished window up to the new end for 32 cycles.
    if (edge_offset & ~edge_end) begin
      start_position <= edge_quotient + start_offset;
    end
    if (edge_done) begin
      end_position <= edge_quotient + end_offset;
    end

    if ((state == PERIOD) & divide_last) begin
      window_index <= 5'd0;
    end else if (window_advance) begin
      window_index <= window_index + 5'd1;
    end
  end

  // ---------------------------------------------------------------- pilot accumulation
  // A product at c+2 belongs to the sample time lane_time - 2 step, which
  // the offsets of the window positions already include.
  assign frame_time = lane_time - report_time;
  assign before_end = relative_time < end_position;
  assign in_window  = pilot_active & (window_index < pilot_blocks) & ~relative_over
                    & (relative_time >= start_position) & before_end;

  always_ff @(posedge clk) begin
    pilot_valid   <= prod_valid & locked;
    pilot_i       <= prod_i[3*locked_hyp +: 3];
    pilot_q       <= prod_q[3*locked_hyp +: 3];
    relative_time <= frame_time[19:0];
    relative_over <= frame_time[31:20] != 12'd0;
    window_valid  <= pilot_valid & in_window;
    window_i      <= pilot_i;
    window_q      <= pilot_q;
    past_end      <= relative_over | ~before_end;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pilot_sum_i <= 16'sd0;
      pilot_sum_q <= 16'sd0;
      pilot_seen  <= 1'b0;
    end else if (turned_valid & pilot_active) begin
      pilot_sum_i <= pilot_sum_i + 16'(turned_i);
      pilot_sum_q <= pilot_sum_q + 16'(turned_q);
      pilot_seen  <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- scrambling of the pilots
  // Every symbol after the PLHEADER is sent times j^R(i), with R of the
  // scrambling code n = 0 of EN 302 307-1, section 5.5.4, and i counted from
  // 0 at the first symbol after the PLHEADER. Pilot block j holds symbols
  // i = 1476 j + 1440 + m, m = 0 to 35. The two m-sequences are kept as
  // x(i) to x(i+17) and y(i) to y(i+17), bit 0 first, and
  // x(i + 131072) = x(i+4) + x(i+6) + x(i+15),
  // y(i + 131072) = y(i+5) + y(i+6) + y(i+8) + ... + y(i+15).
  assign scramble_now = {^(scramble_x & 18'h08050) ^ ^(scramble_y & 18'h0FF60),
                         scramble_x[0] ^ scramble_y[0]};

  // The sequences start at i = 0 with each frame's windows, take 1440 steps
  // to the first pilot symbol, one step at each symbol boundary inside a
  // window, and after each window the rest of the 1476 symbols to the next.
  assign scramble_step = symbol_cross | (scramble_skip != 11'd0);

  always_ff @(posedge clk) begin
    if ((state == PERIOD) & divide_last) begin
      scramble_x <= 18'h00001;
      scramble_y <= 18'h3FFFF;
    end else if (scramble_step) begin
      scramble_x    <= {scramble_x[7] ^ scramble_x[0], scramble_x[17:1]};
      scramble_y    <= {scramble_y[10] ^ scramble_y[7] ^ scramble_y[5] ^ scramble_y[0], scramble_y[17:1]};
      scramble_prev <= scramble_now;
    end
  end

  always_ff @(posedge clk) begin
    if (~rst_sync_n) begin
      scramble_skip <= 11'd0;
    end else if ((state == PERIOD) & divide_last) begin
      scramble_skip <= 11'd1440;
    end else if (window_advance) begin
      scramble_skip <= 11'd1476 - 11'(symbol_count);
    end else if (scramble_skip != 11'd0) begin
      scramble_skip <= scramble_skip - 11'd1;
    end
  end

  // Symbol boundaries inside a window, exact like its edges: from the
  // start edge floor(x I / L) and its remainder, each boundary adds I / L
  // as whole + rest / L. A boundary is held as the relative time at which
  // the products of that symbol begin, which is the window's end offset
  // from the boundary, as for the end edge.
  assign symbol_start   = edge_offset & ~edge_end;
  assign symbol_cross   = symbol_active & (symbol_count != 6'd35) & ~relative_over
                        & (relative_time >= symbol_position);
  assign boundary_base  = symbol_start ? (edge_quotient + end_offset) : symbol_position;
  assign fraction_base  = symbol_start ? edge_remainder : symbol_fraction;
  assign fraction_sum   = fraction_base + {1'b0, symbol_rest};
  assign fraction_carry = fraction_sum >= {1'b0, held_length};

  always_ff @(posedge clk) begin
    if (~rst_sync_n | accept | restart) begin
      symbol_active <= 1'b0;
    end else if (symbol_start) begin
      symbol_active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_start | symbol_cross) begin
      symbol_position <= boundary_base + 20'(symbol_whole) + 20'(fraction_carry);
      symbol_fraction <= fraction_carry ? fraction_sum - {1'b0, held_length} : fraction_sum;
    end
    if (symbol_start) begin
      symbol_count <= 6'd0;
    end else if (symbol_cross) begin
      symbol_count <= symbol_count + 6'd1;
    end
  end

  // A product whose newer sample lies in symbol i is turned back by
  // j^-(R(i) - R(i-1)), one cycle after its window flag, when the sequences
  // have taken the step of that sample's boundary.
  assign turn = scramble_now - scramble_prev;

  always_ff @(posedge clk) begin
    turned_valid <= window_valid;
    case (turn)
      2'd0: begin
        turned_i <= 4'(signed'(window_i));
        turned_q <= 4'(signed'(window_q));
      end
      2'd1: begin
        turned_i <= 4'(signed'(window_q));
        turned_q <= -4'(signed'(window_i));
      end
      2'd2: begin
        turned_i <= -4'(signed'(window_i));
        turned_q <= -4'(signed'(window_q));
      end
      default: begin
        turned_i <= -4'(signed'(window_q));
        turned_q <= 4'(signed'(window_i));
      end
    endcase
  end

  // ---------------------------------------------------------------- report
  assign rpt_payload = {
    report_time,
    report_interval,
    report_rate,
    angle[11:4],
    report_spacing,
    report_length,
    report_kind,
    report_mode
  };

endmodule
