// Carrier estimate merge

module carrier_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0][31:0] est_data,
  input  logic [7:0]       est_valid,
  input  logic             frame_end,
  input  logic             track,
  input  logic [6:0]       carrier_init,
  output logic [6:0]       carrier,
  output logic             carrier_write_request,
  input  logic             carrier_write_grant
);

  logic [7:0][31:0] input_data;
  logic [7:0]       input_valid;
  logic [1:0]       beat;
  logic [3:0][32:0] pair_sum;
  logic [1:0][33:0] quad_sum;
  logic [34:0]      beat_sum;
  logic [2:0]       sum_valid;
  logic [2:0][1:0]  sum_beat;
  logic [34:0]      moment0;
  logic [34:0]      moment1_low;
  logic [37:0]      moment1;
  logic [39:0]      remainder;
  logic [42:0]      divisor;
  logic [7:0]       quotient;
  logic [3:0]       divide_step;
  logic             dividing;
  logic [43:0]      trial;
  logic [43:0]      trial_q;
  logic             divide_phase;
  logic             divide_done;
  logic             last_beat;
  logic             divide_load;
  logic             merge_done;
  logic [6:0]       estimate;
  logic             first_merge;
  logic [6:0]       tracked;
  logic [6:0]       sent_carrier;
  logic             sent_valid;
  logic [3:0]       point_wait;
  logic             carrier_point;

  // Register the beats next to the adders, since they come from the combine
  always_ff @(posedge clk) begin
    input_data <= est_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 8'd0;
    end else begin
      input_valid <= est_valid;
    end
  end

  // Number the three moment beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 2'd0;
    end else if (|input_valid) begin
      beat <= beat + 2'd1;
    end else begin
      beat <= 2'd0;
    end
  end

  // Sum each beat over the partitions in three levels
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_sum[pair] <= (input_valid[2*pair] ? 33'(input_data[2*pair]) : 33'd0)
                        + (input_valid[2*pair+1] ? 33'(input_data[2*pair+1]) : 33'd0);
    end
    for (int quad = 0; quad < 2; quad++) begin
      quad_sum[quad] <= 34'(pair_sum[2*quad]) + 34'(pair_sum[2*quad+1]);
    end
    beat_sum <= 35'(quad_sum[0]) + 35'(quad_sum[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 3'd0;
      sum_beat <= '0;
    end else begin
      sum_valid <= {sum_valid[1:0], |input_valid};
      sum_beat <= {sum_beat[1:0], beat};
    end
  end

  // Collect S0 and S1
  assign last_beat = sum_valid[2] && (sum_beat[2] == 2'd2);

  always_ff @(posedge clk) begin
    if (sum_valid[2] && (sum_beat[2] == 2'd0)) begin
      moment0 <= beat_sum;
    end
    if (sum_valid[2] && (sum_beat[2] == 2'd1)) begin
      moment1_low <= beat_sum;
    end
    if (last_beat) begin
      moment1 <= {beat_sum[5:0], 32'd0} + 38'(moment1_low);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_load <= 1'b0;
    end else begin
      divide_load <= last_beat;
    end
  end


  // Divide (2 S1 + S0) by 2 S0, one quotient bit every two cycles
  // Each step subtracts in its first cycle and selects in its second, because
  // the 44-bit subtraction and the select together missed the clock.
  assign trial = {4'd0, remainder} - {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dividing <= 1'b0;
      divide_phase <= 1'b0;
      divide_step <= 4'd0;
      divide_done <= 1'b0;
      merge_done <= 1'b0;
    end else begin
      divide_done <= 1'b0;
      merge_done <= divide_load && (moment0 == 35'd0);
      if (divide_load) begin
        dividing <= (moment0 != 35'd0);
        divide_phase <= 1'b0;
        divide_step <= 4'd0;
      end else if (dividing) begin
        divide_phase <= !divide_phase;
        if (divide_phase) begin
          divide_step <= divide_step + 4'd1;
          if (divide_step == 4'd7) begin
            dividing <= 1'b0;
            divide_done <= 1'b1;
            merge_done <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    trial_q <= trial;
  end

  always_ff @(posedge clk) begin
    if (divide_load) begin
      remainder <= {moment1, 1'b0} + 40'(moment0);
      divisor <= {moment0, 8'd0};
      quotient <= 8'd0;
    end else if (dividing && divide_phase) begin
      if (!trial_q[43]) begin
        remainder <= trial_q[39:0];
      end
      quotient <= {quotient[6:0], !trial_q[43]};
      divisor <= {1'b0, divisor[42:1]};
    end
  end

  // Clamp the quotient to the carrier range
  assign estimate = quotient[7] ? 7'd127 : quotient[6:0];

  // Choose the carrier of the next frame
  // CARRIER follows CARRIER_INIT until the first merge after a core reset,
  // which always comes before the second frame's lateral phase.
  assign carrier = (first_merge || !track) ? carrier_init : tracked;

  // Find the frame's carrier point
  // A carrier write granted in the cycle POINT_DELAY cycles after frame_end,
  // or earlier, reaches every partition's pending carrier before its lateral
  // start (the ctl register here, the copy to each partition, the partition's
  // input register, then the pending carrier); one granted later is held there
  // for the next frame. The frame's carrier is the one last granted by then.
  localparam logic [3:0] POINT_DELAY = 4'd14;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_wait <= 4'd0;
    end else if (frame_end) begin
      point_wait <= POINT_DELAY;
    end else if (point_wait != 4'd0) begin
      point_wait <= point_wait - 4'd1;
    end
  end

  assign carrier_point = (point_wait == 4'd1);

  // Record the carrier that the partitions take, which the S0 = 0 rule keeps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracked <= froct_reg_pkg::CARRIER_RESET;
    end else if (carrier_point) begin
      tracked <= carrier_write_grant ? carrier : sent_carrier;
    end else if (divide_done) begin
      tracked <= estimate;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_merge <= 1'b1;
    end else if (merge_done) begin
      first_merge <= 1'b0;
    end
  end

  // Send every new carrier to the partitions
  // The partitions' carrier is CARRIER_RESET after a reset, as sent_carrier is.
  assign carrier_write_request = !sent_valid || (sent_carrier != carrier);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
      sent_carrier <= froct_reg_pkg::CARRIER_RESET;
    end else if (carrier_write_grant) begin
      sent_valid <= 1'b1;
      sent_carrier <= carrier;
    end
  end

endmodule
