// ============================================================================
// ienc_s1_pred4x4.sv
// Luma 4x4 intra prediction, several modes at once
// ============================================================================
module ienc_s1_pred4x4 #(
  parameter int MODES = 1
) (
  input  logic [129:0]            edge_samples,
  input  logic                    top_available,
  input  logic                    left_available,
  input  logic [MODES-1:0][3:0]   mode,
  output logic [MODES-1:0][159:0] prediction
);

  // --------------------------------------------------------------------------
  // Reference line
  // --------------------------------------------------------------------------
  // Samples run from the bottom left to the top right: index 1 to 4 hold the
  // left column bottom up, 5 the corner and 6 to 13 the top row. Index 0 and
  // 14 repeat the ends so that the end taps of modes 3 and 8 are ordinary
  // three-tap filters.
  logic [9:0] line [15];

  always_comb begin
    for (int i = 0; i < 13; i++) begin
      line[i + 1] = edge_samples[10 * i +: 10];
    end
    line[0]  = line[1];
    line[14] = line[13];
  end

  // --------------------------------------------------------------------------
  // Filtered references
  // --------------------------------------------------------------------------
  // Each pair holds the sum of two adjacent samples plus one. An average is
  // then a pair shifted right by one, a smoothed sample two adjacent pairs
  // shifted right by two, and the +1 of each pair makes up the rounding of
  // the DC sums too.
  logic [10:0] pair    [14];
  logic [9:0]  average [15];
  logic [9:0]  smooth  [15];
  logic [11:0] top_sum;
  logic [11:0] left_sum;
  logic [9:0]  dc;

  always_comb begin
    for (int i = 0; i < 14; i++) begin
      pair[i] = 11'(line[i]) + 11'(line[i + 1]) + 11'd1;
    end

    for (int i = 0; i < 15; i++) begin
      average[i] = '0;
      smooth[i]  = '0;
    end

    for (int i = 1; i < 13; i++) begin
      average[i] = pair[i][10:1];
    end

    for (int i = 1; i < 14; i++) begin
      smooth[i] = 10'((12'(pair[i - 1]) + 12'(pair[i])) >> 2);
    end
  end

  always_comb begin
    top_sum  = 12'(pair[6]) + 12'(pair[8]);
    left_sum = 12'(pair[1]) + 12'(pair[3]);

    case ({top_available, left_available})
      2'b11:   dc = 10'((13'(top_sum) + 13'(left_sum)) >> 3);
      2'b10:   dc = 10'(top_sum >> 2);
      2'b01:   dc = 10'(left_sum >> 2);
      default: dc = 10'd512;
    endcase
  end

  // --------------------------------------------------------------------------
  // Mode select per sample
  // --------------------------------------------------------------------------
  // The filtered references are shared, and each mode has its own select.
  always_comb begin
    for (int m = 0; m < MODES; m++) begin
      for (int y = 0; y < 4; y++) begin
        for (int x = 0; x < 4; x++) begin
          logic [9:0] sample;
          int         zvr;
          int         zhd;
          int         zhu;

          zvr = 2 * x - y;
          zhd = 2 * y - x;
          zhu = x + 2 * y;

          case (mode[m])
            4'd0:    sample = line[6 + x];
            4'd1:    sample = line[4 - y];
            4'd3:    sample = smooth[7 + x + y];
            4'd4:    sample = smooth[5 + x - y];

            4'd5: begin
              if (zvr >= 0 && zvr % 2 == 0) begin
                sample = average[5 + x - (y >> 1)];
              end else if (zvr >= -1) begin
                sample = smooth[5 + x - (y >> 1)];
              end else begin
                sample = smooth[6 - y];
              end
            end

            4'd6: begin
              if (zhd >= 0 && zhd % 2 == 0) begin
                sample = average[4 - y + (x >> 1)];
              end else if (zhd >= -1) begin
                sample = smooth[5 - y + (x >> 1)];
              end else begin
                sample = smooth[4 + x];
              end
            end

            4'd7: begin
              if (y % 2 == 0) begin
                sample = average[6 + x + (y >> 1)];
              end else begin
                sample = smooth[7 + x + (y >> 1)];
              end
            end

            4'd8: begin
              if (zhu > 5) begin
                sample = line[1];
              end else if (zhu % 2 == 0) begin
                sample = average[3 - y - (x >> 1)];
              end else begin
                sample = smooth[3 - y - (x >> 1)];
              end
            end

            default: sample = dc;
          endcase

          prediction[m][10 * (4 * y + x) +: 10] = sample;
        end
      end
    end
  end

endmodule
