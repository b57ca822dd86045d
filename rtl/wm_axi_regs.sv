// AXI4-Lite register slave on axi_clk. One transaction is served at a time,
// and a write whose address and data are both valid goes ahead of a read
// presented in the same cycle. Registers of the core domain are read straight
// from their flops, since axi_clk is clk divided by two with aligned edges.
module wm_axi_regs #(
  parameter int WAVE_SLOTS = 48
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        cfg_swap_enable,
  output logic [5:0]  cfg_min_gain,
  output logic [5:0]  cfg_proceed_threshold,
  output logic [15:0] cfg_timeout,
  output logic        clear_parity_error,
  output logic        clear_protocol_error,

  input  logic        core_in_reset,
  input  logic        status_parity_error,
  input  logic        status_protocol_error,
  input  logic [31:0] parity_errors,
  input  logic [31:0] protocol_errors,
  input  logic [31:0] results,
  input  logic [31:0] decisions,
  input  logic [31:0] proceeds,
  input  logic [31:0] swaps,
  input  logic [31:0] stalls,
  input  logic [31:0] splits
);

  // Word addresses
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] PARAMS = 10'h001;
  localparam logic [9:0] CTRL = 10'h004;
  localparam logic [9:0] MIN_GAIN = 10'h005;
  localparam logic [9:0] PROCEED_THRESHOLD = 10'h006;
  localparam logic [9:0] TIMEOUT = 10'h007;
  localparam logic [9:0] STATUS = 10'h008;
  localparam logic [9:0] PARITY_ERRORS = 10'h009;
  localparam logic [9:0] PROTOCOL_ERRORS = 10'h00A;
  localparam logic [9:0] RESULTS = 10'h00C;
  localparam logic [9:0] DECISIONS = 10'h00D;
  localparam logic [9:0] PROCEEDS = 10'h00E;
  localparam logic [9:0] SWAPS = 10'h00F;
  localparam logic [9:0] STALLS = 10'h010;
  localparam logic [9:0] SPLITS = 10'h011;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_TAKE,
    WRITE_DO,
    WRITE_RESPONSE,
    READ_TAKE,
    READ_DO,
    READ_RESPONSE
  } state_t;

  state_t      state;
  logic        write_ready;
  logic        write_error;
  logic        read_error;
  logic [9:0]  address;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;
  logic [21:0] unused_port_bits;
  logic        counter_address;
  logic        core_wait;
  logic [31:0] read_value;
  logic        read_mapped;
  logic        write_mapped;

  // Core-domain counters wait while the core is in reset, STATUS does not
  always_comb begin
    case (address)
      PARITY_ERRORS, PROTOCOL_ERRORS, RESULTS, DECISIONS, PROCEEDS, SWAPS, STALLS, SPLITS: counter_address = 1'b1;
      default: counter_address = 1'b0;
    endcase
  end

  assign core_wait = counter_address && core_in_reset;

  always_comb begin
    read_mapped = 1'b1;
    case (address)
      ID: read_value = 32'h41574D31;
      PARAMS: read_value = {8'd16, 8'd16, 8'd32, 8'(WAVE_SLOTS)};
      CTRL: read_value = {31'd0, cfg_swap_enable};
      MIN_GAIN: read_value = {26'd0, cfg_min_gain};
      PROCEED_THRESHOLD: read_value = {26'd0, cfg_proceed_threshold};
      TIMEOUT: read_value = {16'd0, cfg_timeout};
      STATUS: read_value = {23'd0, core_in_reset, 6'd0, status_protocol_error, status_parity_error};
      PARITY_ERRORS: read_value = parity_errors;
      PROTOCOL_ERRORS: read_value = protocol_errors;
      RESULTS: read_value = results;
      DECISIONS: read_value = decisions;
      PROCEEDS: read_value = proceeds;
      SWAPS: read_value = swaps;
      STALLS: read_value = stalls;
      SPLITS: read_value = splits;
      default: begin
        read_value = 32'd0;
        read_mapped = 1'b0;
      end
    endcase
  end

  always_comb begin
    case (address)
      CTRL, MIN_GAIN, PROCEED_THRESHOLD, TIMEOUT, STATUS: write_mapped = 1'b1;
      default: write_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      write_ready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      write_error <= 1'b0;
      s_axi_rvalid <= 1'b0;
      read_error <= 1'b0;
      s_axi_rdata <= '0;
      cfg_swap_enable <= 1'b1;
      cfg_min_gain <= 6'd4;
      cfg_proceed_threshold <= 6'd32;
      cfg_timeout <= 16'd512;
      clear_parity_error <= 1'b0;
      clear_protocol_error <= 1'b0;
    end else begin
      clear_parity_error <= 1'b0;
      clear_protocol_error <= 1'b0;
      case (state)
        IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            write_ready <= 1'b1;
            state <= WRITE_TAKE;
          end else if (s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            state <= READ_TAKE;
          end
        end

        // A master in reset may withdraw its valids while ready is high
        WRITE_TAKE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            write_ready <= 1'b0;
            state <= WRITE_DO;
          end
        end

        WRITE_DO: begin
          if (!core_wait) begin
            case (address)
              CTRL: begin
                if (write_strobe[0]) begin
                  cfg_swap_enable <= write_data[0];
                end
              end
              MIN_GAIN: begin
                if (write_strobe[0]) begin
                  cfg_min_gain <= write_data[5:0];
                end
              end
              PROCEED_THRESHOLD: begin
                if (write_strobe[0]) begin
                  cfg_proceed_threshold <= write_data[5:0];
                end
              end
              TIMEOUT: begin
                if (write_strobe[0]) begin
                  cfg_timeout[7:0] <= write_data[7:0];
                end
                if (write_strobe[1]) begin
                  cfg_timeout[15:8] <= write_data[15:8];
                end
              end
              STATUS: begin
                clear_parity_error <= write_strobe[0] && write_data[0];
                clear_protocol_error <= write_strobe[0] && write_data[1];
              end
              default: begin
              end
            endcase
            write_error <= !write_mapped;
            s_axi_bvalid <= 1'b1;
            state <= WRITE_RESPONSE;
          end
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end

        READ_TAKE: begin
          if (s_axi_arvalid) begin
            s_axi_arready <= 1'b0;
            state <= READ_DO;
          end
        end

        READ_DO: begin
          if (!core_wait) begin
            s_axi_rdata <= read_value;
            read_error <= !read_mapped;
            s_axi_rvalid <= 1'b1;
            state <= READ_RESPONSE;
          end
        end

        READ_RESPONSE: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Address and data are taken together, and the only error is SLVERR
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_bresp = {write_error, 1'b0};
  assign s_axi_rresp = {read_error, 1'b0};

  // Byte offsets are ignored, and no writable field sits above bit 15
  assign unused_port_bits = {s_axi_awaddr[1:0], s_axi_araddr[1:0], s_axi_wdata[31:16], s_axi_wstrb[3:2]};

  // Address and data of the transaction being served
  always_ff @(posedge clk) begin
    if (state == WRITE_TAKE) begin
      address <= s_axi_awaddr[11:2];
      write_data <= s_axi_wdata[15:0];
      write_strobe <= s_axi_wstrb[1:0];
    end else if (state == READ_TAKE) begin
      address <= s_axi_araddr[11:2];
    end
  end

endmodule
