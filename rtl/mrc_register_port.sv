// Register port handshake

module mrc_register_port (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        core_reset_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [15:0] access_wdata,
  input  logic [15:0] access_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    CHECK_FIRST,
    CHECK_SECOND,
    ACKNOWLEDGE,
    ABORT
  } port_state_t;

  port_state_t state;
  logic        request_level;
  logic        request_write;
  logic [7:0]  request_address;
  logic [15:0] request_wdata;
  logic        core_alive;
  logic        core_ready;
  logic        acknowledge_seen;
  logic        request_seen;
  logic        acknowledge_level;
  logic        ready_reset_n;

  // Flag the core out of reset
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  // Cross the core flag and the acknowledge into clk_reg
  // The core reset port clears the ready flag as soon as it asserts, so no
  // request is taken and no acknowledge rises once the core is in reset. The
  // release still reaches the flag only through core_alive.
  assign ready_reset_n = rst_reg_n & core_reset_n;

  mrc_sync #(.WIDTH(1)) u_core_ready_sync (
    .clk   (clk_reg),
    .rst_n (ready_reset_n),
    .d     (core_alive),
    .q     (core_ready)
  );

  mrc_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (acknowledge_level),
    .q     (acknowledge_seen)
  );

  // Run the host handshake
  // The read data is taken as soon as the acknowledge is seen, but reg_ack
  // rises two cycles later and only if the core is still out of reset, so
  // data cleared by a core reset is never acknowledged. core_ready can fall
  // at any instant, so the state register may take a mix of two next states
  // at that edge. Every mix leads to ABORT or IDLE with the request level and
  // reg_ack low by the next edge. A cut goes straight to IDLE when reg_req is
  // already low, because a host that lowered it for one cycle on seeing the
  // reset may raise its retry before ABORT could see the low.
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      state         <= IDLE;
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
      reg_rdata     <= 16'd0;
    end else begin
      case (state)
        IDLE: begin
          request_level <= reg_req && core_ready && !acknowledge_seen;
          reg_ack       <= 1'b0;
          if (reg_req && core_ready && !acknowledge_seen) begin
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (!core_ready) begin
            request_level <= 1'b0;
            reg_ack       <= 1'b0;
            state         <= reg_req ? ABORT : IDLE;
          end else if (acknowledge_seen) begin
            reg_rdata <= access_rdata;
            state     <= CHECK_FIRST;
          end
        end

        CHECK_FIRST: begin
          if (!core_ready) begin
            request_level <= 1'b0;
            reg_ack       <= 1'b0;
            state         <= reg_req ? ABORT : IDLE;
          end else begin
            state <= CHECK_SECOND;
          end
        end

        CHECK_SECOND: begin
          if (!core_ready) begin
            request_level <= 1'b0;
            reg_ack       <= 1'b0;
            state         <= reg_req ? ABORT : IDLE;
          end else begin
            reg_ack <= 1'b1;
            state   <= ACKNOWLEDGE;
          end
        end

        ACKNOWLEDGE: begin
          if (!core_ready) begin
            request_level <= 1'b0;
            reg_ack       <= 1'b0;
            state         <= reg_req ? ABORT : IDLE;
          end else if (!reg_req) begin
            request_level <= 1'b0;
            reg_ack       <= 1'b0;
            state         <= IDLE;
          end
        end

        default: begin
          request_level <= 1'b0;
          reg_ack       <= 1'b0;
          if (!reg_req) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the access fields
  // They have no reset, so a port reset never changes them while the core
  // may be sampling them. They load only when IDLE takes a request, and the
  // core reads them only in the strobe that the synchronized request starts.
  always_ff @(posedge clk_reg) begin
    if ((state == IDLE) && reg_req && core_ready && !acknowledge_seen) begin
      request_write   <= reg_write;
      request_address <= reg_addr;
      request_wdata   <= reg_wdata;
    end
  end

  // Cross the request into clk_core
  mrc_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request_level),
    .q     (request_seen)
  );

  // Strobe the access and hold the acknowledge
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      access_valid      <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      access_valid      <= request_seen && !access_valid && !acknowledge_level;
      acknowledge_level <= request_seen && (access_valid || acknowledge_level);
    end
  end

  assign access_write   = request_write;
  assign access_address = request_address;
  assign access_wdata   = request_wdata;

  // Check one strobe per request
  assert property (@(posedge clk_core) access_valid |=> !access_valid);

endmodule
