// Sample resolve of drained pixels in two stages: select, then compress, add and round.
module rop_resolver #(
  parameter int LANE_SLOTS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sample_mode,
  input  logic         pixel_valid,
  input  logic         pixel_expected, // registered: a pixel may arrive in this cycle
  input  logic [127:0] pixel_data,   // sample s in [32 s +: 32]
  output logic         pop,          // the pixel is done with
  output logic         lane_valid,
  output logic [31:0]  lane_data,
  input  logic         lane_credit
);

  localparam int CREDIT_WIDTH = $clog2(LANE_SLOTS + 1);

  logic [CREDIT_WIDTH-1:0] credit;
  logic [CREDIT_WIDTH-1:0] credit_next;
  logic                    credit_nonzero;
  logic [3:0]              sample;         // one-hot
  logic                    final_sample;   // copy of sample[3] for the pop
  logic                    send;
  logic                    stage_valid;
  logic                    stage_ready;
  logic                    stage_valid_next;
  logic                    stage_open;     // copy of stage_ready for the stage enables
  logic                    take;          // the stage takes the pixel, or one sample of it
  logic [3:0]              channel_mode;  // per-channel copies of the sample mode
  logic [127:0]            stage_pixel;   // the pixel, or in sample mode its sample in sample 0's place
  logic [3:0][7:0]         first_sum;
  logic [3:0][7:0]         first_carry;
  logic [3:0][8:0]         second_x;
  logic [3:0][8:0]         second_y;
  logic [3:0][8:0]         second_z;
  logic [3:0][8:0]         compress_sum;
  logic [3:0][8:0]         compress_carry;
  logic [31:0]             sample_value;
  logic [3:0][9:0]         channel_total;
  logic [31:0]             average;
  logic [31:0]             value;

  always_comb begin
    sample_value = 32'h0000_0000;
    for (int index = 0; index < 4; index++) begin
      sample_value = sample_value | (sample[index] ? pixel_data[32*index +: 32] : 32'h0000_0000);
    end
  end

  // STAGE REGISTER
  // The stage loads whenever it is free, so its enable comes from a flop alone
  // and stage_valid marks a real pixel. The mode is copied per channel to keep
  // its fan-out off the data path. It changes only between tiles, with the
  // resolver empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_mode <= 4'h0;
    end else begin
      channel_mode <= {4{sample_mode}};
    end
  end

  assign send = stage_valid & credit_nonzero;
  assign stage_ready = ~stage_valid | send;
  assign take = pixel_valid & stage_ready;
  assign pop = take & (~sample_mode | final_sample);

  assign stage_valid_next = stage_ready ? pixel_valid : stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_open <= 1'b1;
      sample <= 4'b0001;
      final_sample <= 1'b0;
    end else begin
      stage_valid <= stage_valid_next;
      stage_open <= ~stage_valid_next | (credit_next != '0);
      if (take && sample_mode) begin
        sample <= {sample[2:0], sample[3]};
        final_sample <= sample[2];
      end
    end
  end

  // Between tiles no pixel can arrive, and the stage holds still.
  always_ff @(posedge clk) begin
    if (stage_open && pixel_expected) begin
      for (int channel = 0; channel < 4; channel++) begin
        for (int index = 0; index < 4; index++) begin
          if (channel_mode[channel]) begin
            stage_pixel[32*index + 8*channel +: 8] <= (index == 0) ? sample_value[8*channel +: 8] : 8'h00;
          end else begin
            stage_pixel[32*index + 8*channel +: 8] <= pixel_data[32*index + 8*channel +: 8];
          end
        end
      end
    end
  end

  // COMPRESS
  // Two rows of full adders reduce the four samples of a channel to a sum and
  // a carry vector ahead of the add. They work on the stage register, so that
  // the drain port's path into the mouth is only the select.
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      first_sum[channel] = stage_pixel[8*channel +: 8] ^ stage_pixel[32 + 8*channel +: 8] ^ stage_pixel[64 + 8*channel +: 8];
      first_carry[channel] = (stage_pixel[8*channel +: 8] & stage_pixel[32 + 8*channel +: 8])
                           | (stage_pixel[8*channel +: 8] & stage_pixel[64 + 8*channel +: 8])
                           | (stage_pixel[32 + 8*channel +: 8] & stage_pixel[64 + 8*channel +: 8]);
      second_x[channel] = {1'b0, first_sum[channel]};
      second_y[channel] = {first_carry[channel], 1'b0};
      second_z[channel] = {1'b0, stage_pixel[96 + 8*channel +: 8]};
      compress_sum[channel] = second_x[channel] ^ second_y[channel] ^ second_z[channel];
      compress_carry[channel] = (second_x[channel] & second_y[channel])
                              | (second_x[channel] & second_z[channel])
                              | (second_y[channel] & second_z[channel]);
    end
  end

  // ADD AND ROUND
  // Each channel rounds half up on its own, with no carry between channels.
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      channel_total[channel] = 10'(compress_sum[channel]) + {compress_carry[channel], 1'b0} + 10'd2;
      average[8*channel +: 8] = channel_total[channel][9:2];
      value[8*channel +: 8] = channel_mode[channel] ? stage_pixel[8*channel +: 8] : average[8*channel +: 8];
    end
  end

  // LANE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= send;
    end
  end

  // The east FIFO writes the lane data only beside lane_valid.
  always_ff @(posedge clk) begin
    if (send) begin
      lane_data <= value;
    end
  end

  // WRITEBACK LANE CREDITS
  always_comb begin
    credit_next = credit;
    if (send && !lane_credit) begin
      credit_next = credit - 1'b1;
    end else if (lane_credit && !send) begin
      credit_next = credit + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= CREDIT_WIDTH'(LANE_SLOTS);
      credit_nonzero <= 1'b1;
    end else begin
      credit <= credit_next;
      credit_nonzero <= credit_next != '0;
    end
  end

endmodule
