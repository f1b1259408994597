// AHB-Lite slave that passes each word transfer to the core-clock register file.
module lb_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        req_toggle,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST,
    HELD
  } state_t;

  state_t     state;
  logic       core_rst_sync_n;
  logic       core_in_reset;
  logic       ack_sync;
  logic       handshake_idle;
  logic       transfer;
  logic       word_size;
  logic [9:0] addr_phase_addr;
  logic       addr_phase_write;
  logic       addr_phase_word;

  // CROSSINGS
  lb_sync u_core_rst_sync (
    .clk (clk),
    .d   (core_rst_n),
    .q   (core_rst_sync_n)
  );

  lb_sync u_ack_sync (
    .clk (clk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  assign core_in_reset  = !core_rst_sync_n;
  assign handshake_idle = ack_sync == req_toggle;

  // ADDRESS PHASE
  // No reset here, so a transfer that arrives while the slave is still leaving reset keeps its address phase.
  assign transfer  = hsel & hready & htrans[1];
  assign word_size = hsize == 3'b010;

  always_ff @(posedge clk) begin
    if (hready) begin
      addr_phase_addr  <= haddr[11:2];
      addr_phase_write <= hwrite;
      addr_phase_word  <= word_size;
    end
  end

  // DATA PHASE
  // An issued request is always answered by the core, which answers ERROR to any request that reaches it
  // in reset. Giving up on it here instead could report ERROR for an access that a short core reset let through.
  // A transfer that arrives in the last cycles of reset is held with wait states and run after the release.
  // The hold lasts only while hready is low, because the interconnect drives hready high while the bus is
  // in reset, so a state that powers up as HELD can't keep hreadyout low through hresetn.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hresp  <= 1'b0;
      hrdata <= '0;
      if (transfer || (state == HELD && !hready)) begin
        state     <= HELD;
        hreadyout <= 1'b0;
      end else begin
        state     <= IDLE;
        hreadyout <= 1'b1;
      end
    end else begin
      case (state)
        IDLE, ERROR_LAST: begin
          if (transfer && (!word_size || core_in_reset)) begin
            state     <= ERROR_FIRST;
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
          end else if (transfer) begin
            state     <= ISSUE;
            hreadyout <= 1'b0;
            hresp     <= 1'b0;
          end else begin
            state     <= IDLE;
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
          end
        end

        HELD: begin
          if (!addr_phase_word || core_in_reset) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else begin
            state <= ISSUE;
          end
        end

        ISSUE: begin
          if (core_in_reset) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (handshake_idle) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (handshake_idle && ack_error) begin
            state  <= ERROR_FIRST;
            hresp  <= 1'b1;
            hrdata <= ack_rdata;
          end else if (handshake_idle) begin
            state     <= IDLE;
            hreadyout <= 1'b1;
            hrdata    <= ack_rdata;
          end
        end

        ERROR_FIRST: begin
          state     <= ERROR_LAST;
          hreadyout <= 1'b1;
        end

        default: begin
          state     <= IDLE;
          hreadyout <= 1'b1;
          hresp     <= 1'b0;
        end
      endcase
    end
  end

  // REQUEST
  // The toggle is cleared only with both domains in reset, and the core ignores its flips until it has seen
  // this side leave reset. The request fields are never reset, because the core may still be reading them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (core_in_reset) begin
        req_toggle <= 1'b0;
      end
    end else if (state == ISSUE && !core_in_reset && handshake_idle) begin
      req_toggle <= !req_toggle;
      req_write  <= addr_phase_write;
      req_addr   <= addr_phase_addr;
      req_wdata  <= hwdata;
    end
  end

endmodule
