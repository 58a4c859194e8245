module reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // reg_clk side
  logic        port_req;
  logic        port_write;
  logic [15:0] port_addr;
  logic [31:0] port_wdata;
  logic        request_level;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        core_ack_seen;
  logic        core_busy_seen;

  // clk side
  logic        request_seen;
  logic        core_ack;
  logic        core_busy;
  logic [31:0] core_rdata;

  // port registers
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_req <= 1'b0;
      port_write <= 1'b0;
      port_addr <= '0;
      port_wdata <= '0;
    end else begin
      port_req <= reg_req;
      port_write <= reg_write;
      port_addr <= reg_addr;
      port_wdata <= reg_wdata;
    end
  end

  // handshake on reg_clk
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (!request_level && !reg_ack) begin
      if (port_req && !core_busy_seen && !core_ack_seen) begin
        request_level <= 1'b1;
      end
    end else if (request_level && !reg_ack) begin
      if (core_ack_seen) begin
        reg_ack <= 1'b1;
        reg_rdata <= core_rdata;
      end
    end else if (request_level) begin
      if (!port_req) begin
        request_level <= 1'b0;
      end
    end else if (!core_ack_seen) begin
      reg_ack <= 1'b0;
    end
  end

  // hold the request fields from one take to the next, which waits for the
  // core's busy level to fall, so the core can sample them without a
  // synchroniser
  always_ff @(posedge reg_clk) begin
    if (!request_level && !reg_ack && port_req && !core_busy_seen && !core_ack_seen) begin
      held_write <= port_write;
      held_addr <= port_addr;
      held_wdata <= port_wdata;
    end
  end

  sync_2ff #(
    .WIDTH(2)
  ) u_core_sync (
    .clk(reg_clk),
    .data_in({core_busy, core_ack}),
    .data_out({core_busy_seen, core_ack_seen})
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .data_in(request_level),
    .data_out(request_seen)
  );

  // handshake on clk
  // a finished access keeps its acknowledge through a core reset while its
  // request is still seen, so the request is not taken a second time after
  // the reset. an access cut by the reset is taken again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      if (core_busy && core_ack && request_seen) begin
        core_busy <= 1'b1;
        core_ack <= 1'b1;
      end else begin
        core_busy <= 1'b0;
        core_ack <= 1'b0;
      end
    end else begin
      access_valid <= 1'b0;
      if (!core_busy) begin
        if (request_seen) begin
          core_busy <= 1'b1;
          access_valid <= 1'b1;
        end
      end else if (!core_ack) begin
        if (access_done) begin
          core_ack <= 1'b1;
        end
      end else if (!request_seen) begin
        core_busy <= 1'b0;
        core_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_busy && request_seen) begin
      access_write <= held_write;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  // no reset, so a core reset never changes it while reg_clk samples it
  always_ff @(posedge clk) begin
    if (core_busy && !core_ack && access_done) begin
      core_rdata <= access_rdata;
    end
  end

endmodule
