// ============================================================================
// bsd_frame_track.sv  PLFRAME length tracker for one probe
// ============================================================================

module bsd_frame_track (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        restart,
  input  logic        rate_mode,
  input  logic [31:0] lane_time,
  input  logic        peak_valid,
  input  logic [1:0]  peak_hyp,
  input  logic [2:0]  peak_spacing,
  input  logic [7:0]  peak_i,
  input  logic [7:0]  peak_q,
  input  logic [31:0] peak_time,
  input  logic        flag_known,
  input  logic        flag_pilots,
  output logic        flag_start,
  output logic        event_valid,
  output logic        event_kind,
  output logic [3:0]  event_length,
  output logic [2:0]  event_spacing,
  output logic [1:0]  event_hyp,
  output logic [19:0] event_interval,
  output logic [31:0] event_time,
  output logic [7:0]  event_i,
  output logic [7:0]  event_q,
  output logic        locked,
  output logic [1:0]  locked_hyp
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

  typedef enum logic [2:0] {
    IDLE,
    ARMED,
    SEARCH,
    LOCKED,
    CHECK
  } track_state_t;

  track_state_t state;

  // stored peak
  logic [31:0] last_time;
  logic [1:0]  last_hyp;
  logic [2:0]  last_spacing;

  // peak under test
  logic [31:0] candidate_time;
  logic [7:0]  candidate_i;
  logic [7:0]  candidate_q;
  logic [19:0] interval;
  logic        interval_over;
  logic [31:0] interval_wide;

  // length pipeline
  logic [3:0]  search_index;
  logic [16:0] base;
  logic [16:0] base_next;
  logic        stage1_valid;
  logic        stage1_last;
  logic [3:0]  stage1_index;
  logic [19:0] product_first;
  logic [19:0] product_second;
  logic [19:0] stage2_expected;
  logic        stage2_valid;
  logic        stage2_last;
  logic [3:0]  stage2_index;
  logic [20:0] difference_up;
  logic [19:0] difference_down;
  logic [19:0] stage3_error;
  logic [15:0] stage3_tolerance;
  logic [19:0] stage3_expected;
  logic        stage3_valid;
  logic        stage3_last;
  logic [3:0]  stage3_index;
  logic        search_known;
  logic        search_pilots;
  logic        in_tolerance;
  logic        allowed;
  logic        better;
  logic        search_done;

  // best match
  logic        found;
  logic [19:0] best_error;
  logic [19:0] best_expected;
  logic [3:0]  best_index;

  // frame timeout
  logic [31:0] deadline;
  logic [31:0] time_left;
  logic        missed;
  logic        miss_due;
  logic        accept;

  // peak decisions
  logic        same_hyp;
  logic        store_new;
  logic        start_search;
  logic        start_check;
  logic        capture;
  logic        issue;

  assign same_hyp     = peak_hyp == last_hyp;
  assign miss_due     = (state == LOCKED) & time_left[31];
  assign store_new    = peak_valid & ((state == IDLE) | ((state == ARMED) & ~same_hyp));
  assign start_search = (state == ARMED) & peak_valid & same_hyp;
  assign start_check  = (state == LOCKED) & peak_valid & same_hyp & ~miss_due;
  assign capture      = peak_valid & same_hyp & ((state == ARMED) | (state == LOCKED));
  assign issue        = start_search | start_check | (stage1_valid & ~stage1_last);

  // The flag unit starts a count at every peak that reaches IDLE or ARMED,
  // the searched ones included.
  assign flag_start = store_new | start_search;

  // ---------------------------------------------------------------- state
  always_ff @(posedge clk) begin
    if (~rst_sync_n | restart) begin
      state       <= IDLE;
      missed      <= 1'b0;
      event_valid <= 1'b0;
      event_kind  <= 1'b0;
      last_hyp    <= 2'd0;
    end else begin
      event_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (store_new) begin
            last_hyp <= peak_hyp;
            state    <= ARMED;
          end
        end

        ARMED: begin
          if (store_new) begin
            last_hyp <= peak_hyp;
          end
          if (start_search) begin
            state <= SEARCH;
          end
        end

        SEARCH: begin
          if (search_done) begin
            event_valid <= found;
            event_kind  <= 1'b0;
            if (found) begin
              state  <= LOCKED;
              missed <= 1'b0;
            end else begin
              state <= ARMED;
            end
          end
        end

        LOCKED: begin
          if (miss_due) begin
            missed <= 1'b1;
            if (missed) begin
              state <= IDLE;
            end
          end else if (start_check) begin
            state <= CHECK;
          end
        end

        CHECK: begin
          if (search_done) begin
            event_valid <= found;
            event_kind  <= 1'b1;
            state       <= LOCKED;
            if (found) begin
              missed <= 1'b0;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- stored peak
  always_ff @(posedge clk) begin
    if (store_new) begin
      last_time    <= peak_time;
      last_spacing <= peak_spacing;
    end else if (search_done & ((state == SEARCH) | found)) begin
      last_time <= candidate_time;
    end else if (miss_due) begin
      last_time <= last_time + 32'(best_expected);
    end
  end

  // ---------------------------------------------------------------- peak under test
  // A peak that a miss drops is still captured, which is harmless because
  // the captured values are read only after a search starts, and keeps the
  // miss decision out of the capture enable.
  assign interval_wide = candidate_time - last_time;

  always_ff @(posedge clk) begin
    if (capture) begin
      candidate_time <= peak_time;
      candidate_i    <= peak_i;
      candidate_q    <= peak_q;
    end
    interval      <= interval_wide[19:0];
    interval_over <= interval_wide[31:20] != 12'd0;
  end

  // ---------------------------------------------------------------- length pipeline
  // The table entry of the current index is loaded every cycle, so the
  // first entry of a search is ready in the cycle that the peak arrives. A
  // frame check runs all 16 lengths as well and keeps only the locked one,
  // so that confirm and frame events leave after the same delay.
  always_comb begin
    base_next = 17'd0;
    for (int k = 0; k < 16; k++) begin
      if (search_index == 4'(k)) begin
        base_next = rate_mode ? 17'(length_symbols(4'(k)) * 3) : 17'(length_symbols(4'(k)) * 2);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~rst_sync_n | restart) begin
      search_index <= 4'd0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      search_done  <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      search_done  <= stage3_valid & stage3_last;
      if (issue) begin
        search_index <= search_index + 4'd1;
      end
    end
  end

  // E_k as two shifted terms of L_k step
  always_comb begin
    case (last_spacing)
      3'd4,
      3'd5,
      3'd6:    product_first = {1'b0, base, 2'b00};
      default: product_first = {2'b00, base, 1'b0};
    endcase
    case (last_spacing)
      3'd3,
      3'd5:    product_second = {3'b000, base};
      3'd6:    product_second = {2'b00, base, 1'b0};
      default: product_second = 20'd0;
    endcase
  end

  assign difference_up   = {1'b0, interval} - {1'b0, stage2_expected};
  assign difference_down = stage2_expected - interval;

  always_ff @(posedge clk) begin
    base             <= base_next;
    stage1_last      <= search_index == 4'd15;
    stage1_index     <= search_index;
    stage2_expected  <= product_first + product_second;
    stage2_last      <= stage1_last;
    stage2_index     <= stage1_index;
    stage3_error     <= difference_up[20] ? difference_down : difference_up[19:0];
    stage3_tolerance <= stage2_expected[19:4];
    stage3_expected  <= stage2_expected;
    stage3_last      <= stage2_last;
    stage3_index     <= stage2_index;
  end

  // ---------------------------------------------------------------- best match
  // Strictly smaller errors replace the best, so the lowest k wins a tie.
  // The stored peak's flag is taken as the search starts, because the new
  // peak restarts the flag unit in that cycle. A known flag limits the
  // search to the lengths of its pilot bit.
  assign in_tolerance = ~interval_over & (stage3_error <= {4'd0, stage3_tolerance});
  assign allowed      = (state == SEARCH) ? (~search_known | (stage3_index[0] == search_pilots)) : (stage3_index == best_index);
  assign better       = ~found | (stage3_error < best_error);

  always_ff @(posedge clk) begin
    if (start_search) begin
      search_known  <= flag_known;
      search_pilots <= flag_pilots;
    end
  end

  always_ff @(posedge clk) begin
    if (start_search | start_check) begin
      found <= 1'b0;
    end else if (stage3_valid & in_tolerance & allowed & better) begin
      found         <= 1'b1;
      best_error    <= stage3_error;
      best_expected <= stage3_expected;
      best_index    <= stage3_index;
    end
  end

  // ---------------------------------------------------------------- frame timeout
  // The deadline is last + E + (E >> 4), and a miss is taken in the first
  // cycle in which lane_time is later, with the wrap-safe sign of the
  // difference.
  assign accept    = search_done & found;
  assign time_left = deadline - lane_time;

  always_ff @(posedge clk) begin
    if (accept) begin
      deadline <= candidate_time + 32'(best_expected) + 32'(best_expected[19:4]);
    end else if (miss_due) begin
      deadline <= deadline + 32'(best_expected);
    end
  end

  // ---------------------------------------------------------------- outputs
  assign event_length   = best_index;
  assign event_spacing  = last_spacing;
  assign event_hyp      = last_hyp;
  assign event_interval = interval;
  assign event_time     = candidate_time;
  assign event_i        = candidate_i;
  assign event_q        = candidate_q;
  assign locked         = (state == LOCKED) | (state == CHECK);
  assign locked_hyp     = last_hyp;

endmodule
