// Register access crossing

module are_cdc (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        address_valid,
  input  logic [5:0]  address_word,
  input  logic        address_write,
  input  logic        request,
  input  logic [31:0] request_wdata,
  output logic        idle,
  output logic        response,
  output logic        response_error,
  output logic [31:0] response_rdata,
  output logic        core_ready,
  input  logic        clk,
  input  logic        reset,
  output logic        access,
  output logic        access_write,
  output logic [5:0]  access_word,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic req;
  logic req_synced;
  logic ack;
  logic ack_synced;
  logic error;
  logic ready;

  // Hold the payload
  // The payload has no reset and changes only while req is low, so the core always samples a steady value.
  always_ff @(posedge hclk) begin
    if (address_valid) begin
      access_word <= address_word;
      access_write <= address_write;
    end
  end

  always_ff @(posedge hclk) begin
    if (request) begin
      access_wdata <= request_wdata;
    end
  end

  // Raise and drop the request
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      req <= 1'b0;
    end else if (request) begin
      req <= 1'b1;
    end else if (ack_synced) begin
      req <= 1'b0;
    end
  end

  // Bring the acknowledge and the core state to the fabric
  are_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_synced)
  );

  are_sync u_ready_sync (
    .clk (hclk),
    .d   (ready),
    .q   (core_ready)
  );

  // Report the handshake state
  // A new request waits for the acknowledge of the last one to fall, so a stale acknowledge is never taken for a new one.
  assign idle = !req && !ack_synced;
  assign response = req && ack_synced;
  assign response_error = error;
  assign response_rdata = access_rdata;

  // Acknowledge in the core
  // The acknowledge follows the request in reset too, so a request that meets a core reset is answered once, with an error.
  are_sync u_request_sync (
    .clk (clk),
    .d   (req),
    .q   (req_synced)
  );

  assign access = req_synced && !ack && !reset;

  always_ff @(posedge clk) begin
    ack <= req_synced;
  end

  always_ff @(posedge clk) begin
    if (req_synced && !ack) begin
      error <= reset;
    end
  end

  // Flag the core out of reset
  // The fabric answers an access at once while this flag is low, so it needs no core clock to refuse it.
  always_ff @(posedge clk) begin
    ready <= !reset;
  end

endmodule
