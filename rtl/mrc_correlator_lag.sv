// Sign correlator lag

module mrc_correlator_lag (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] reference_signs,
  input  logic [2:0] channel_signs,
  input  logic       restart,
  input  logic       fold,
  input  logic       first_fold,
  input  logic       shift,
  input  logic [9:0] metric_in,
  output logic [9:0] metric
);

  logic       both_valid;
  logic       flip_ii;
  logic       flip_qq;
  logic       flip_qi;
  logic       flip_iq;
  logic [1:0] term_i;
  logic [1:0] term_q;
  logic [7:0] sum_i;
  logic [7:0] sum_q;
  logic [7:0] base_i;
  logic [7:0] base_q;
  logic [9:0] base_metric;
  logic [7:0] folded_i;
  logic [7:0] folded_q;

  // Form the halved sign product of v conj(u); bit 2 is valid, 1 is I, 0 is Q
  assign both_valid = reference_signs[2] && channel_signs[2];
  assign flip_ii    = channel_signs[1] ^ reference_signs[1];
  assign flip_qq    = channel_signs[0] ^ reference_signs[0];
  assign flip_qi    = channel_signs[0] ^ reference_signs[1];
  assign flip_iq    = channel_signs[1] ^ reference_signs[0];

  always_comb begin
    term_i = 2'b00;
    term_q = 2'b00;
    if (both_valid) begin
      if (!flip_ii && !flip_qq) begin
        term_i = 2'b01;
      end else if (flip_ii && flip_qq) begin
        term_i = 2'b11;
      end
      if (flip_iq && !flip_qi) begin
        term_q = 2'b01;
      end else if (!flip_iq && flip_qi) begin
        term_q = 2'b11;
      end
    end
  end

  // Sum the segment; the sums run on through the settle cycles because
  // the first segment restarts them
  assign base_i = restart ? 8'd0 : sum_i;
  assign base_q = restart ? 8'd0 : sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= base_i + {{6{term_i[1]}}, term_i};
      sum_q <= base_q + {{6{term_q[1]}}, term_q};
    end
  end

  // Fold abs(sum I) + abs(sum Q) into the metric, the signs entering as
  // carries, or shift the metric out for the scan
  assign folded_i    = sum_i ^ {8{sum_i[7]}};
  assign folded_q    = sum_q ^ {8{sum_q[7]}};
  assign base_metric = first_fold ? 10'd0 : metric;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric <= '0;
    end else if (shift) begin
      metric <= metric_in;
    end else if (fold) begin
      metric <= base_metric + {2'b00, folded_i} + {2'b00, folded_q} + {9'd0, sum_i[7]} + {9'd0, sum_q[7]};
    end
  end

endmodule
