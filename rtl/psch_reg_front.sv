// Register port front end that passes each host access to the core as a held request level.
module psch_reg_front (
  input  logic        clk,
  input  logic        reset,

  // HOST PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CORE HANDSHAKE
  output logic        front_request,
  output logic        front_write,
  output logic [7:0]  front_address,
  output logic [31:0] front_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic request_in;
  logic write_in;
  logic [7:0] address_in;
  logic [31:0] wdata_in;
  logic ack_synced;
  logic accept;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      request_in <= 1'b0;
    end else begin
      request_in <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_in <= reg_write;
    address_in <= reg_addr;
    wdata_in <= reg_wdata;
  end

  // ACKNOWLEDGE SYNCHRONIZER
  psch_sync u_ack_sync (
    .clk      (clk),
    .data_in  (core_ack),
    .data_out (ack_synced)
  );

  // HANDSHAKE
  // A new access starts only once the core has dropped its acknowledge, which also covers a reset of this end alone.
  // A core reset changes nothing here. The request level stays high until the core answers it after its sweep, and
  // an acknowledge already given stays until the host drops its request.
  assign accept = request_in && !front_request && !reg_ack && !ack_synced;

  always_ff @(posedge clk) begin
    if (reset) begin
      front_request <= 1'b0;
      reg_ack <= 1'b0;
    end else if (accept) begin
      front_request <= 1'b1;
    end else if (front_request && !request_in) begin
      // Host gave up. The core still completes the access but does not acknowledge it.
      front_request <= 1'b0;
    end else if (front_request && ack_synced) begin
      front_request <= 1'b0;
      reg_ack <= 1'b1;
    end else if (reg_ack && !request_in) begin
      reg_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reg_rdata <= 32'd0;
    end else if (front_request && ack_synced && request_in) begin
      reg_rdata <= core_rdata;
    end
  end

  // HELD ACCESS
  always_ff @(posedge clk) begin
    if (accept) begin
      front_write <= write_in;
      front_address <= address_in;
      front_wdata <= wdata_in;
    end
  end

endmodule
