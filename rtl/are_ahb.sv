// AHB-Lite register slave

module are_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        address_valid,
  output logic [5:0]  address_word,
  output logic        address_write,
  output logic        request,
  output logic [31:0] request_wdata,
  input  logic        idle,
  input  logic        response,
  input  logic        response_error,
  input  logic [31:0] response_rdata,
  input  logic        core_ready
);

  typedef enum logic [2:0] {
    READY,
    START,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;

  // Accept an address phase
  // An address phase is taken only in a cycle that ends a data phase or in an idle one, when hreadyout is high.
  assign address_valid = hsel && htrans[1] && hready && (state == READY || state == ERROR_LAST);
  assign address_word = haddr[7:2];
  assign address_write = hwrite;

  // Raise the request once the last handshake is back at zero
  assign request = state == START && idle;
  assign request_wdata = hwdata;

  // Step the transfer
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= READY;
    end else begin
      case (state)
        READY, ERROR_LAST: begin
          if (address_valid) begin
            state <= core_ready ? START : ERROR_FIRST;
          end else begin
            state <= READY;
          end
        end
        START: begin
          if (idle) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (response) begin
            state <= response_error ? ERROR_FIRST : READY;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end
        default: begin
          state <= READY;
        end
      endcase
    end
  end

  // Register the read data
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else if (response) begin
      hrdata <= response_rdata;
    end
  end

  // Drive the response
  assign hreadyout = state == READY || state == ERROR_LAST;
  assign hresp = state == ERROR_FIRST || state == ERROR_LAST;

endmodule
