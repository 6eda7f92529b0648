// AXI4-Lite slave front end: one register access at a time.
// AW, W and AR are each held in a one-entry buffer, so AW and W can arrive in either
// order. A write is served when both halves are held, and ahead of a read held in the
// same cycle. A read captures its data two cycles after its request, which leaves the
// code memory its falling-edge read and the loop engine's read word its register stage.
module dsr_axi_slave (
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-Lite
  input  logic        awvalid,
  output logic        awready,
  input  logic [13:0] awaddr,
  input  logic        wvalid,
  output logic        wready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp,
  input  logic        arvalid,
  output logic        arready,
  input  logic [13:0] araddr,
  output logic        rvalid,
  input  logic        rready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,

  // Register side
  output logic        write_request,
  output logic        read_request,
  output logic [13:0] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic [1:0]  write_response,
  input  logic [1:0]  read_response,
  input  logic [31:0] read_data
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_DONE,
    READ_MEMORY,
    READ_CAPTURE,
    READ_DONE
  } state_t;

  state_t state;
  logic   ready;

  // Channel buffers
  logic        aw_full;
  logic [13:0] aw_address;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        ar_full;
  logic [13:0] ar_address;

  assign awready = ready && !aw_full;
  assign wready = ready && !w_full;
  assign arready = ready && !ar_full;

  always_ff @(posedge clk) begin
    if (awvalid && awready) begin
      aw_address <= awaddr;
    end
    if (wvalid && wready) begin
      w_data <= wdata;
      w_strobe <= wstrb;
    end
    if (arvalid && arready) begin
      ar_address <= araddr;
    end
  end

  // Service order
  assign write_request = (state == IDLE) && aw_full && w_full;
  assign read_request = (state == IDLE) && ar_full && !(aw_full && w_full);

  assign request_address = write_request ? aw_address : ar_address;
  assign request_data = w_data;
  assign request_strobe = w_strobe;

  // Buffers and state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      state <= IDLE;
    end else begin
      ready <= 1'b1;

      if (awvalid && awready) begin
        aw_full <= 1'b1;
      end else if (write_request) begin
        aw_full <= 1'b0;
      end

      if (wvalid && wready) begin
        w_full <= 1'b1;
      end else if (write_request) begin
        w_full <= 1'b0;
      end

      if (arvalid && arready) begin
        ar_full <= 1'b1;
      end else if (read_request) begin
        ar_full <= 1'b0;
      end

      unique case (state)
        IDLE: begin
          if (write_request) begin
            state <= WRITE_DONE;
          end else if (read_request) begin
            state <= READ_MEMORY;
          end
        end
        WRITE_DONE: begin
          if (bready) begin
            state <= IDLE;
          end
        end
        READ_MEMORY: begin
          state <= READ_CAPTURE;
        end
        READ_CAPTURE: begin
          state <= READ_DONE;
        end
        READ_DONE: begin
          if (rready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Responses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bvalid <= 1'b0;
      bresp <= 2'b00;
      rvalid <= 1'b0;
      rresp <= 2'b00;
      rdata <= '0;
    end else begin
      if (write_request) begin
        bvalid <= 1'b1;
        bresp <= write_response;
      end else if (bready) begin
        bvalid <= 1'b0;
      end

      if (state == READ_CAPTURE) begin
        rvalid <= 1'b1;
        rresp <= read_response;
        rdata <= read_data;
      end else if (rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  // Read latency
  // RVALID rises exactly three cycles after a read is taken from its buffer. Valids are unknown
  // before the first reset in a four-state simulator, so an unknown result passes.
  /* verilator lint_off SYNCASYNCNET */
  read_latency : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($rose(rvalid) == $past(read_request, 3)) !== 1'b0);
  /* verilator lint_on SYNCASYNCNET */

endmodule
