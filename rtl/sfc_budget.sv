// Frame budget controller: APL, page choice, frame parameters and configuration word.
module sfc_budget (
  input  logic                clk,
  input  logic                rst,
  input  logic                px_rst,         // rst_px_n alone, not the MBIST hold
  input  logic                scan_en,
  input  logic                bus_reset,      // hresetn as seen in clk_px

  // PIXEL STREAM
  input  logic                pix_valid,
  input  logic [23:0]         pix_data,
  input  logic                frame_start,
  input  logic                frame_end,
  input  logic [9:0]          lines,

  // SETTINGS (hclk flops, stable while commit_req is high)
  input  logic [23:0]         set_frame_time,
  input  logic [15:0]         set_line_time,
  input  logic [27:0]         set_thresholds,     // HYSTERESIS in 27:24
  input  logic [4*24-1:0]     set_sustain,
  input  logic [4*4-1:0]      set_counts,
  input  logic [4*14*8-1:0]   set_centers,
  input  logic                commit_req,
  output logic                commit_ack,

  // FRAME PARAMETERS
  output logic [1:0]          page,
  output logic [14*8-1:0]     centers,
  output logic [3:0]          count,
  output logic                budget_ready,
  output logic [31:0]         cfg_word,
  output logic                cfg_valid
);

  localparam logic [23:0] FRAME_TIME_RESET = 24'hFF_FFFF;
  localparam logic [27:0] THRESHOLDS_RESET = 28'h0C0_8040;
  localparam logic [15:0] COUNTS_RESET     = 16'h8ACE;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_TAKE,
    STATE_PRODUCT_LOAD,
    STATE_PRODUCT,
    STATE_DIVIDE_LOAD,
    STATE_DIVIDE,
    STATE_BAND,
    STATE_FIT_LOAD,
    STATE_FIT_ADD,
    STATE_FIT_CHECK,
    STATE_DECIDE
  } state_t;

  state_t state;
  logic   first_after_reset;
  logic [3:0] step;

  // COMMIT HANDSHAKE
  logic request_seen;
  logic take;

  sfc_sync u_commit_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (commit_req),
    .q     (request_seen)
  );

  // The copy is enabled only by the synchronised request, so the settings
  // are stable whenever they are sampled.
  assign take = !rst && state == STATE_TAKE && request_seen && !commit_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_ack <= 1'b0;
    end else if (take) begin
      commit_ack <= 1'b1;
    end else if (!request_seen) begin
      commit_ack <= 1'b0;
    end
  end

  // SNAPSHOT
  logic snapshot_clock;
  logic snapshot_valid;
  logic [23:0]       snap_frame_time;
  logic [15:0]       snap_line_time;
  logic [27:0]       snap_thresholds;
  logic [4*24-1:0]   snap_sustain;
  logic [4*4-1:0]    snap_counts;
  logic [4*14*8-1:0] snap_centers;

  sfc_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snap_frame_time <= set_frame_time;
    snap_line_time <= set_line_time;
    snap_thresholds <= set_thresholds;
    snap_sustain <= set_sustain;
    snap_counts <= set_counts;
    snap_centers <= set_centers;
  end

  // The snapshot returns to the register reset values only when both domains
  // are in reset together. A reset of either alone keeps it, and so does the
  // MBIST hold, which is part of rst but not of px_rst.
  always_ff @(posedge clk) begin
    if (px_rst && bus_reset) begin
      snapshot_valid <= 1'b0;
    end else if (take) begin
      snapshot_valid <= 1'b1;
    end
  end

  // SETTINGS IN USE
  logic [23:0] frame_time_used;
  logic [15:0] line_time_used;
  logic [27:0] thresholds_used;
  logic [1:0]  band;
  logic [23:0] sustain_used;
  logic [1:0]  page_index;
  logic [3:0]  page_count_used;
  logic [1:0]  next_page;
  logic [3:0]  next_count_used;

  assign frame_time_used = snapshot_valid ? snap_frame_time : FRAME_TIME_RESET;
  assign line_time_used = snapshot_valid ? snap_line_time : 16'd0;
  assign thresholds_used = snapshot_valid ? snap_thresholds : THRESHOLDS_RESET;
  assign sustain_used = snapshot_valid ? snap_sustain[band*24 +: 24] : 24'd0;
  assign page_count_used = snapshot_valid ? snap_counts[page_index*4 +: 4] : COUNTS_RESET[page_index*4 +: 4];
  assign next_count_used = snapshot_valid ? snap_counts[next_page*4 +: 4] : COUNTS_RESET[next_page*4 +: 4];

  // PICTURE LEVEL SUM
  // The sum is split at bit 16 with a registered carry. It is read only after
  // the sequencer has waited out the last pixel's carry.
  logic [9:0]  pixel_level;
  logic        pixel_level_valid;
  logic        pixel_level_first;
  logic [15:0] sum_low;
  logic        sum_carry;
  logic [13:0] sum_high;

  always_ff @(posedge clk) begin
    pixel_level <= {2'd0, pix_data[23:16]} + {2'd0, pix_data[15:8]} + {2'd0, pix_data[7:0]};
    if (rst) begin
      pixel_level_valid <= 1'b0;
      pixel_level_first <= 1'b0;
    end else begin
      pixel_level_valid <= pix_valid;
      pixel_level_first <= frame_start;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_level_valid && pixel_level_first) begin
      sum_low <= {6'd0, pixel_level};
      sum_carry <= 1'b0;
      sum_high <= '0;
    end else begin
      if (pixel_level_valid) begin
        {sum_carry, sum_low} <= {1'b0, sum_low} + {7'd0, pixel_level};
      end else begin
        sum_carry <= 1'b0;
      end
      sum_high <= sum_high + {13'd0, sum_carry};
    end
  end

  // DECISION DATAPATH
  logic [9:0]  frame_lines;
  logic [11:0] three_lines;
  logic [25:0] product;
  logic [25:0] multiplicand;
  logic [9:0]  multiplier;
  logic [19:0] remainder;
  logic [18:0] divisor;
  logic [20:0] trial;
  logic [7:0]  apl;
  logic [29:0] need;
  logic [28:0] addend;
  logic [3:0]  count_bits;
  logic [3:0]  page_count;
  logic [2:0]  threshold_counted;   // counted at the last decision
  logic [2:0]  threshold_reached;
  logic        fits;
  logic        fit_found;
  logic [1:0]  fit_page;
  logic [3:0]  fit_count;
  logic [1:0]  small_page;
  logic [3:0]  small_count;
  logic [5:0]  frame_number;

  assign trial = {1'b0, remainder} - {2'd0, divisor};
  assign fits = need[29:24] == '0 && need[23:0] <= frame_time_used;

  // BAND HYSTERESIS
  // HYSTERESIS reads 0 until the first snapshot, because the snapshot flops
  // have no reset.
  logic [3:0] hysteresis;
  logic [8:0] apl_raised;

  assign hysteresis = thresholds_used[27:24];
  assign apl_raised = {1'b0, apl} + {5'd0, hysteresis};

  for (genvar k = 0; k < 3; k++) begin : g_threshold
    assign threshold_reached[k] = apl >= thresholds_used[8*k +: 8]
                                  || (threshold_counted[k] && apl_raised >= {1'b0, thresholds_used[8*k +: 8]});
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_TAKE;
      first_after_reset <= 1'b1;
      step <= '0;
      budget_ready <= 1'b0;
      next_page <= '0;
      frame_number <= '0;
      cfg_valid <= 1'b0;
      cfg_word <= '0;
      page_index <= '0;
      threshold_counted <= '0;
    end else begin
      cfg_valid <= 1'b0;
      if (frame_start) begin
        budget_ready <= 1'b0;
      end

      case (state)
        STATE_IDLE: begin
          if (frame_end) begin
            frame_lines <= lines;
            three_lines <= {1'b0, lines, 1'b0} + {2'd0, lines};
            state <= STATE_TAKE;
          end
        end

        // A commit seen in clk_px by now is taken ahead of the decision
        // After a reset the state waits here for the first frame, so that a
        // commit written before the video starts is taken for frame 0.
        STATE_TAKE: begin
          if (first_after_reset) begin
            next_page <= '0;
            if (!frame_start) budget_ready <= 1'b1;
            if (frame_start) begin
              first_after_reset <= 1'b0;
              state <= STATE_IDLE;
            end
          end else begin
            state <= STATE_PRODUCT_LOAD;
          end
        end

        // Addressing time of one subfield: lines times LINE_TIME
        STATE_PRODUCT_LOAD: begin
          product <= '0;
          multiplicand <= {10'd0, line_time_used};
          multiplier <= frame_lines;
          step <= '0;
          state <= STATE_PRODUCT;
        end

        STATE_PRODUCT: begin
          if (multiplier[0]) begin
            product <= product + multiplicand;
          end
          multiplicand <= multiplicand << 1;
          multiplier <= multiplier >> 1;
          step <= step + 4'd1;
          if (step == 4'd9) begin
            state <= STATE_DIVIDE_LOAD;
          end
        end

        // Average picture level: (sum >> 10) / (3 * lines), eight quotient bits
        STATE_DIVIDE_LOAD: begin
          remainder <= {sum_high, sum_low[15:10]};
          divisor <= {three_lines, 7'd0};
          apl <= '0;
          step <= '0;
          state <= STATE_DIVIDE;
        end

        STATE_DIVIDE: begin
          if (!trial[20]) begin
            remainder <= trial[19:0];
          end
          apl <= {apl[6:0], !trial[20]};
          divisor <= divisor >> 1;
          step <= step + 4'd1;
          if (step == 4'd7) begin
            state <= STATE_BAND;
          end
        end

        STATE_BAND: begin
          band <= 2'(threshold_reached[0])
                + 2'(threshold_reached[1])
                + 2'(threshold_reached[2]);
          threshold_counted <= threshold_reached;
          page_index <= '0;
          fit_found <= 1'b0;
          state <= STATE_FIT_LOAD;
        end

        // need = count * product + sustain, one count bit per cycle
        STATE_FIT_LOAD: begin
          need <= {6'd0, sustain_used};
          addend <= {3'd0, product};
          count_bits <= page_count_used;
          page_count <= page_count_used;
          step <= '0;
          state <= STATE_FIT_ADD;
        end

        STATE_FIT_ADD: begin
          if (count_bits[0]) begin
            need <= need + {1'b0, addend};
          end
          addend <= addend << 1;
          count_bits <= count_bits >> 1;
          step <= step + 4'd1;
          if (step == 4'd3) begin
            state <= STATE_FIT_CHECK;
          end
        end

        // Pages are visited in order, so strict comparisons keep the lowest page on a tie
        STATE_FIT_CHECK: begin
          if (fits && (!fit_found || page_count > fit_count)) begin
            fit_found <= 1'b1;
            fit_page <= page_index;
            fit_count <= page_count;
          end
          if (page_index == 2'd0 || page_count < small_count) begin
            small_page <= page_index;
            small_count <= page_count;
          end
          page_index <= page_index + 2'd1;
          if (page_index == 2'd3) begin
            state <= STATE_DECIDE;
          end else begin
            state <= STATE_FIT_LOAD;
          end
        end

        STATE_DECIDE: begin
          next_page <= fit_found ? fit_page : small_page;
          cfg_word <= {frame_number, frame_lines, apl, band,
                       fit_found ? fit_page : small_page,
                       fit_found ? fit_count : small_count};
          cfg_valid <= 1'b1;
          frame_number <= frame_number + 6'd1;
          budget_ready <= 1'b1;
          state <= STATE_IDLE;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // FRAME PARAMETERS
  logic [14*8-1:0] next_centers;
  logic centers_clock;

  assign next_centers = snapshot_valid ? snap_centers[next_page*112 +: 112] : '0;

  sfc_clock_gate u_centers_gate (
    .clk       (clk),
    .enable    (rst || frame_start),
    .scan_en   (scan_en),
    .gated_clk (centers_clock)
  );

  always_ff @(posedge centers_clock) begin
    if (rst) begin
      centers <= '0;
    end else begin
      centers <= next_centers;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      page <= '0;
      count <= '0;
    end else if (frame_start) begin
      page <= next_page;
      count <= next_count_used;
    end
  end

endmodule
