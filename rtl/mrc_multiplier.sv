// Pipelined 32 x 32 multiplier

module mrc_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] multiplicand,
  input  logic [31:0] multiplier,
  output logic [63:0] product
);

  logic [3:0][3:0][15:0] byte_product;
  logic [1:0][1:0][31:0] half_product;

  // Form the byte by byte products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_product <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        for (int k = 0; k < 4; k++) begin
          byte_product[i][k] <= multiplicand[8 * i +: 8] * multiplier[8 * k +: 8];
        end
      end
    end
  end

  // Join byte products into half-word products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_product <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        for (int j = 0; j < 2; j++) begin
          half_product[i][j] <= {16'd0, byte_product[2 * i][2 * j]}
                              + {8'd0, byte_product[2 * i + 1][2 * j], 8'd0}
                              + {8'd0, byte_product[2 * i][2 * j + 1], 8'd0}
                              + {byte_product[2 * i + 1][2 * j + 1], 16'd0};
        end
      end
    end
  end

  // Add the half-word products at their weights
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= {half_product[1][1], half_product[0][0]}
               + {16'd0, half_product[0][1], 16'd0}
               + {16'd0, half_product[1][0], 16'd0};
    end
  end

endmodule
