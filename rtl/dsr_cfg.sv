// Configuration unit on clk_cfg: register file, interrupt and code memory port.
// Accesses come one at a time from the AXI front end. Each address falls into one access
// class, which gives the response from RX_ENABLE as written here and from the core reset
// state. Commands go to the core as toggles, and core events arrive held for two clk_core
// cycles, so each is sampled here exactly once.
module dsr_cfg #(
  parameter int NUM_SLICES = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    core_rst_n,

  // AXI4-Lite
  input  logic                    awvalid,
  output logic                    awready,
  input  logic [13:0]             awaddr,
  input  logic                    wvalid,
  output logic                    wready,
  input  logic [31:0]             wdata,
  input  logic [3:0]              wstrb,
  output logic                    bvalid,
  input  logic                    bready,
  output logic [1:0]              bresp,
  input  logic                    arvalid,
  output logic                    arready,
  input  logic [13:0]             araddr,
  output logic                    rvalid,
  input  logic                    rready,
  output logic [31:0]             rdata,
  output logic [1:0]              rresp,
  output logic                    irq,

  // Configuration
  output logic                    rx_enable,
  output logic                    code_restart_toggle,
  output logic                    sym_sync_toggle,
  output logic [31:0]             carrier_freq,
  output logic [31:0]             chip_step,
  output logic [14:0]             code_length,
  output logic [14:0]             code_phase,
  output logic [15:0]             block_length,
  output logic [3:0]              dump_shift,
  output logic [3:0]              sym_shift,
  output logic [31:0]             loop_gains,
  output logic [4:0]              track_slice,
  output logic [31:0]             lock_threshold,
  output logic [NUM_SLICES-1:0]   slice_enable,
  output logic [13:0]             deint_rows,
  output logic [13:0]             deint_cols,
  output logic [13:0]             sym_skip,
  output logic [6*NUM_SLICES-1:0] slice_offset,

  // Core status
  input  logic [4:0]              core_status,
  input  logic                    lock_event,
  input  logic                    block_event,
  input  logic                    overflow_event,
  input  logic [31:0]             block_total,
  input  logic [31:0]             chip_total,
  // The loop's words (corrections, tracking values, slice energies) by address
  output logic [6:0]              read_select,
  input  logic [31:0]             loop_read,

  // Code memory port
  output logic                    cm_en,
  output logic                    cm_we,
  output logic [3:0]              cm_wmask,
  output logic [9:0]              cm_addr,
  output logic [31:0]             cm_wdata,
  input  logic [31:0]             cm_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [31:0] ID_VALUE = 32'h4453_5200 + 32'(NUM_SLICES);

  // Register addresses
  localparam logic [13:0] ADDR_ID = 14'h000;
  localparam logic [13:0] ADDR_CTRL = 14'h004;
  localparam logic [13:0] ADDR_STATUS = 14'h008;
  localparam logic [13:0] ADDR_IRQ_ENABLE = 14'h00C;
  localparam logic [13:0] ADDR_IRQ_STATUS = 14'h010;
  localparam logic [13:0] ADDR_CARRIER_FREQ = 14'h020;
  localparam logic [13:0] ADDR_CHIP_STEP = 14'h024;
  localparam logic [13:0] ADDR_CODE_LENGTH = 14'h028;
  localparam logic [13:0] ADDR_CODE_PHASE = 14'h02C;
  localparam logic [13:0] ADDR_BLOCK_LENGTH = 14'h030;
  localparam logic [13:0] ADDR_SHIFTS = 14'h034;
  localparam logic [13:0] ADDR_LOOP_GAINS = 14'h038;
  localparam logic [13:0] ADDR_TRACK_SLICE = 14'h03C;
  localparam logic [13:0] ADDR_LOCK_THRESHOLD = 14'h040;
  localparam logic [13:0] ADDR_SLICE_ENABLE = 14'h044;
  localparam logic [13:0] ADDR_DEINT_ROWS = 14'h048;
  localparam logic [13:0] ADDR_DEINT_COLS = 14'h04C;
  localparam logic [13:0] ADDR_SYM_SKIP = 14'h050;
  localparam logic [13:0] ADDR_BLOCK_COUNT = 14'h060;
  localparam logic [13:0] ADDR_CHIP_COUNT = 14'h064;
  localparam logic [13:0] ADDR_CODE_CORR = 14'h068;
  localparam logic [13:0] ADDR_CARRIER_CORR = 14'h06C;
  localparam logic [13:0] ADDR_TRACK_EARLY = 14'h070;
  localparam logic [13:0] ADDR_TRACK_PROMPT = 14'h074;
  localparam logic [13:0] ADDR_TRACK_LATE = 14'h078;
  localparam logic [13:0] ADDR_TRACK_IQ = 14'h07C;
  localparam logic [13:0] ADDR_SLICE_OFFSET = 14'h080;
  localparam logic [13:0] ADDR_SLICE_ENERGY = 14'h100;

  typedef enum logic [2:0] {
    CLASS_UNMAPPED,
    CLASS_CONSTANT,
    CLASS_SETTING,
    CLASS_STOPPED,
    CLASS_RESERVED,
    CLASS_CORE,
    CLASS_CODE
  } access_class_t;

  // AXI front end
  logic        write_request;
  logic        read_request;
  // Accesses are to whole words, so the two low address bits are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0] request_address;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic [1:0]  write_response;
  logic [1:0]  read_response;
  logic [31:0] read_data;

  dsr_axi_slave u_axi (
    .clk             (clk),
    .rst_n           (rst_n),
    .awvalid         (awvalid),
    .awready         (awready),
    .awaddr          (awaddr),
    .wvalid          (wvalid),
    .wready          (wready),
    .wdata           (wdata),
    .wstrb           (wstrb),
    .bvalid          (bvalid),
    .bready          (bready),
    .bresp           (bresp),
    .arvalid         (arvalid),
    .arready         (arready),
    .araddr          (araddr),
    .rvalid          (rvalid),
    .rready          (rready),
    .rdata           (rdata),
    .rresp           (rresp),
    .write_request   (write_request),
    .read_request    (read_request),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .write_response  (write_response),
    .read_response   (read_response),
    .read_data       (read_data)
  );

  // Address decode
  logic [13:0]   request_word;
  access_class_t request_class;

  assign request_word = {request_address[13:2], 2'b00};

  always_comb begin
    request_class = CLASS_UNMAPPED;
    unique case (request_word)
      ADDR_ID: request_class = CLASS_CONSTANT;
      ADDR_CTRL,
      ADDR_IRQ_ENABLE,
      ADDR_IRQ_STATUS,
      ADDR_CARRIER_FREQ,
      ADDR_CHIP_STEP,
      ADDR_CODE_PHASE,
      ADDR_SHIFTS,
      ADDR_LOOP_GAINS,
      ADDR_TRACK_SLICE,
      ADDR_LOCK_THRESHOLD,
      ADDR_SLICE_ENABLE,
      ADDR_SYM_SKIP: request_class = CLASS_SETTING;
      ADDR_CODE_LENGTH,
      ADDR_BLOCK_LENGTH,
      ADDR_DEINT_ROWS,
      ADDR_DEINT_COLS: request_class = CLASS_STOPPED;
      ADDR_STATUS,
      ADDR_BLOCK_COUNT,
      ADDR_CHIP_COUNT,
      ADDR_CODE_CORR,
      ADDR_CARRIER_CORR,
      ADDR_TRACK_EARLY,
      ADDR_TRACK_PROMPT,
      ADDR_TRACK_LATE,
      ADDR_TRACK_IQ: request_class = CLASS_CORE;
      default: begin
        if (request_word[13:12] == 2'b01) begin
          request_class = CLASS_CODE;
        end else if (request_word[13:7] == ADDR_SLICE_OFFSET[13:7]) begin
          request_class = (request_word[6:2] < 5'(NUM_SLICES)) ? CLASS_SETTING : CLASS_RESERVED;
        end else if (request_word[13:7] == ADDR_SLICE_ENERGY[13:7]) begin
          request_class = (request_word[6:2] < 5'(NUM_SLICES)) ? CLASS_CORE : CLASS_RESERVED;
        end
      end
    endcase
  end

  // Responses
  logic core_running;
  logic code_open;

  assign core_running = core_rst_n;
  assign code_open = !rx_enable && core_running;

  // A write to a read-only register gets SLVERR and changes nothing.
  always_comb begin
    unique case (request_class)
      CLASS_SETTING,
      CLASS_RESERVED: write_response = OKAY;
      CLASS_STOPPED: write_response = rx_enable ? SLVERR : OKAY;
      CLASS_CONSTANT,
      CLASS_CORE: write_response = SLVERR;
      CLASS_CODE: write_response = code_open ? OKAY : SLVERR;
      default: write_response = DECERR;
    endcase
  end

  logic [1:0] read_response_next;

  always_comb begin
    unique case (request_class)
      CLASS_CONSTANT,
      CLASS_SETTING,
      CLASS_STOPPED,
      CLASS_RESERVED: read_response_next = OKAY;
      CLASS_CORE: read_response_next = core_running ? OKAY : SLVERR;
      CLASS_CODE: read_response_next = code_open ? OKAY : SLVERR;
      default: read_response_next = DECERR;
    endcase
  end

  // Write strobes
  logic        write_okay;
  logic [31:0] byte_mask;

  assign write_okay = write_request && (write_response == OKAY);
  assign byte_mask = {{8{request_strobe[3]}}, {8{request_strobe[2]}}, {8{request_strobe[1]}}, {8{request_strobe[0]}}};

  function automatic logic [31:0] merge(input logic [31:0] current, input logic [31:0] data, input logic [31:0] mask);
    return (current & ~mask) | (data & mask);
  endfunction

  function automatic logic hit(input logic enable, input logic [13:0] word, input logic [13:0] address);
    return enable && (word == address);
  endfunction

  // Settings
  logic [4:0]  code_gp;
  logic [4:0]  code_gi;
  logic [4:0]  carrier_gp;
  logic [4:0]  carrier_gi;
  logic [2:0]  irq_enable;
  logic [5:0]  offset_q [NUM_SLICES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_enable <= 1'b0;
      irq_enable <= '0;
      carrier_freq <= '0;
      chip_step <= 32'h3000_0000;
      code_length <= 15'h03FF;
      code_phase <= '0;
      block_length <= 16'h03FF;
      dump_shift <= '0;
      sym_shift <= '0;
      code_gp <= '0;
      code_gi <= '0;
      carrier_gp <= '0;
      carrier_gi <= '0;
      track_slice <= '0;
      lock_threshold <= '0;
      slice_enable <= '1;
      deint_rows <= 14'd4;
      deint_cols <= 14'd1;
      sym_skip <= '0;
    end else begin
      if (hit(write_okay, request_word, ADDR_CTRL) && request_strobe[0]) begin
        rx_enable <= request_data[0];
      end
      if (hit(write_okay, request_word, ADDR_IRQ_ENABLE)) begin
        irq_enable <= 3'(merge(32'(irq_enable), request_data, byte_mask));
      end
      if (hit(write_okay, request_word, ADDR_CARRIER_FREQ)) begin
        carrier_freq <= merge(carrier_freq, request_data, byte_mask);
      end
      if (hit(write_okay, request_word, ADDR_CHIP_STEP)) begin
        chip_step <= merge(chip_step, request_data, byte_mask);
      end
      if (hit(write_okay, request_word, ADDR_CODE_LENGTH)) begin
        code_length <= 15'(merge(32'(code_length), request_data, byte_mask));
      end
      if (hit(write_okay, request_word, ADDR_CODE_PHASE)) begin
        code_phase <= 15'(merge(32'(code_phase), request_data, byte_mask));
      end
      if (hit(write_okay, request_word, ADDR_BLOCK_LENGTH)) begin
        block_length <= 16'(merge(32'(block_length), request_data, byte_mask));
      end
      if (hit(write_okay, request_word, ADDR_SHIFTS) && request_strobe[0]) begin
        dump_shift <= request_data[3:0];
      end
      if (hit(write_okay, request_word, ADDR_SHIFTS) && request_strobe[1]) begin
        sym_shift <= request_data[11:8];
      end
      if (hit(write_okay, request_word, ADDR_LOOP_GAINS) && request_strobe[0]) begin
        code_gp <= request_data[4:0];
      end
      if (hit(write_okay, request_word, ADDR_LOOP_GAINS) && request_strobe[1]) begin
        code_gi <= request_data[12:8];
      end
      if (hit(write_okay, request_word, ADDR_LOOP_GAINS) && request_strobe[2]) begin
        carrier_gp <= request_data[20:16];
      end
      if (hit(write_okay, request_word, ADDR_LOOP_GAINS) && request_strobe[3]) begin
        carrier_gi <= request_data[28:24];
      end
      if (hit(write_okay, request_word, ADDR_TRACK_SLICE) && request_strobe[0]) begin
        track_slice <= request_data[4:0];
      end
      if (hit(write_okay, request_word, ADDR_LOCK_THRESHOLD)) begin
        lock_threshold <= merge(lock_threshold, request_data, byte_mask);
      end
      if (hit(write_okay, request_word, ADDR_SLICE_ENABLE)) begin
        slice_enable <= NUM_SLICES'(merge(32'(slice_enable), request_data, byte_mask));
      end
      if (hit(write_okay, request_word, ADDR_DEINT_ROWS)) begin
        deint_rows <= 14'(merge(32'(deint_rows), request_data, byte_mask));
      end
      if (hit(write_okay, request_word, ADDR_DEINT_COLS)) begin
        deint_cols <= 14'(merge(32'(deint_cols), request_data, byte_mask));
      end
      if (hit(write_okay, request_word, ADDR_SYM_SKIP)) begin
        sym_skip <= 14'(merge(32'(sym_skip), request_data, byte_mask));
      end
    end
  end

  // Slice offsets
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_offset
    localparam logic [13:0] ADDRESS = ADDR_SLICE_OFFSET + 14'(4 * s);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        offset_q[s] <= 6'((4 * s) % 64);
      end else if (hit(write_okay, request_word, ADDRESS) && request_strobe[0]) begin
        offset_q[s] <= request_data[5:0];
      end
    end

    assign slice_offset[6*s +: 6] = offset_q[s];
  end

  // Gains in register layout
  assign loop_gains = {3'b000, carrier_gi, 3'b000, carrier_gp, 3'b000, code_gi, 3'b000, code_gp};

  // Commands, interrupt status and OVERFLOW
  // The toggles are held at 0 during a core reset, so the core side starts from a known
  // level and a command written meanwhile is dropped.
  logic       ctrl_write;
  logic       irq_write;
  logic       start_write;
  logic [2:0] irq_clear;
  logic [2:0] irq_set;
  logic [2:0] irq_status;
  logic [2:0] irq_status_next;
  logic [2:0] irq_enable_next;
  logic       overflow_flag;
  logic       overflow_next;

  assign ctrl_write = hit(write_okay, request_word, ADDR_CTRL) && request_strobe[0];
  assign irq_write = hit(write_okay, request_word, ADDR_IRQ_STATUS) && request_strobe[0];
  assign start_write = ctrl_write && request_data[0] && !rx_enable;
  assign irq_clear = irq_write ? request_data[2:0] : 3'b000;
  assign irq_set = {block_event, overflow_event, lock_event};
  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;

  assign irq_enable_next = (hit(write_okay, request_word, ADDR_IRQ_ENABLE) && request_strobe[0]) ? request_data[2:0] : irq_enable;

  assign overflow_next = core_running && !start_write && ((overflow_flag && !irq_clear[1]) || overflow_event);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_restart_toggle <= 1'b0;
      sym_sync_toggle <= 1'b0;
      irq_status <= '0;
      overflow_flag <= 1'b0;
      irq <= 1'b0;
    end else begin
      if (!core_running) begin
        code_restart_toggle <= 1'b0;
        sym_sync_toggle <= 1'b0;
      end else if (ctrl_write) begin
        code_restart_toggle <= code_restart_toggle ^ request_data[1];
        sym_sync_toggle <= sym_sync_toggle ^ request_data[2];
      end
      irq_status <= irq_status_next;
      overflow_flag <= overflow_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // Code memory port
  // The macro takes these registers on the next clk_cfg edge, and its read data is taken
  // one edge later with the read response.
  logic code_access;

  assign code_access = (request_class == CLASS_CODE) && code_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cm_en <= 1'b0;
      cm_we <= 1'b0;
    end else begin
      cm_en <= (write_request || read_request) && code_access;
      cm_we <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    if ((write_request || read_request) && code_access) begin
      cm_addr <= request_word[11:2];
      cm_wmask <= request_strobe;
      cm_wdata <= request_data;
    end
  end

  // Read pipeline
  logic [13:0] read_word;
  logic        read_code;
  logic [1:0]  read_response_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
      read_code <= 1'b0;
      read_response_q <= OKAY;
    end else if (read_request) begin
      read_word <= request_word;
      read_code <= code_access;
      read_response_q <= read_response_next;
    end
  end

  assign read_response = read_response_q;

  // The loop picks its words by these address bits and returns one of them from a register
  // that takes it on the next edge, one edge before the read data is captured.
  assign read_select = read_word[8:2];

  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    unique case (read_word)
      ADDR_ID: register_value = ID_VALUE;
      ADDR_CTRL: register_value = {31'd0, rx_enable};
      ADDR_STATUS: register_value = {27'd0, core_status | {3'b000, overflow_flag, 1'b0}};
      ADDR_IRQ_ENABLE: register_value = {29'd0, irq_enable};
      ADDR_IRQ_STATUS: register_value = {29'd0, irq_status};
      ADDR_CARRIER_FREQ: register_value = carrier_freq;
      ADDR_CHIP_STEP: register_value = chip_step;
      ADDR_CODE_LENGTH: register_value = {17'd0, code_length};
      ADDR_CODE_PHASE: register_value = {17'd0, code_phase};
      ADDR_BLOCK_LENGTH: register_value = {16'd0, block_length};
      ADDR_SHIFTS: register_value = {20'd0, sym_shift, 4'd0, dump_shift};
      ADDR_LOOP_GAINS: register_value = loop_gains;
      ADDR_TRACK_SLICE: register_value = {27'd0, track_slice};
      ADDR_LOCK_THRESHOLD: register_value = lock_threshold;
      ADDR_SLICE_ENABLE: register_value = 32'(slice_enable);
      ADDR_DEINT_ROWS: register_value = {18'd0, deint_rows};
      ADDR_DEINT_COLS: register_value = {18'd0, deint_cols};
      ADDR_SYM_SKIP: register_value = {18'd0, sym_skip};
      ADDR_BLOCK_COUNT: register_value = block_total;
      ADDR_CHIP_COUNT: register_value = chip_total;
      ADDR_CODE_CORR,
      ADDR_CARRIER_CORR,
      ADDR_TRACK_EARLY,
      ADDR_TRACK_PROMPT,
      ADDR_TRACK_LATE,
      ADDR_TRACK_IQ: register_value = loop_read;
      default: begin
        for (int s = 0; s < NUM_SLICES; s++) begin
          if (read_word == ADDR_SLICE_OFFSET + 14'(4 * s)) begin
            register_value = {26'd0, offset_q[s]};
          end
          if (read_word == ADDR_SLICE_ENERGY + 14'(4 * s)) begin
            register_value = loop_read;
          end
        end
      end
    endcase
  end

  // Failed reads return 0
  always_comb begin
    if (read_response_q != OKAY) begin
      read_data = '0;
    end else if (read_code) begin
      read_data = cm_rdata;
    end else begin
      read_data = register_value;
    end
  end

endmodule
