// We decode each AHB-Lite access in hclk and answer bad ones with ERROR at
// once. A good access is held (word index, direction, write data) and passed to
// the core side by flipping request_toggle, and its data phase ends when
// acknowledge_toggle comes back equal. While the core side is in reset every
// access, including one already waiting, ends with ERROR.

module cxl_llr_ahb_slave (
  input  logic        hclk,
  input  logic        ahb_reset,
  input  logic        bridge_hclk_reset,

  input  logic        ahb_hsel,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic [11:0] ahb_haddr,
  // SEQ and NONSEQ are served alike, and no register has a writable bit
  // above 15, so htrans[0] and hwdata[31:16] are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        request_toggle,
  input  logic        acknowledge_toggle,
  output logic [3:0]  access_index,
  output logic        access_write,
  output logic [15:0] access_write_data,
  input  logic [31:0] access_read_data
);

  // highest mapped word, TX_CADENCE at 0x02C
  localparam logic [3:0] LAST_INDEX = 4'd11;

  typedef enum logic [2:0] {
    IDLE,
    HELD,
    HELD_SECOND,
    HELD_THIRD,
    START,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;
  logic   acknowledge_synced;
  logic   accept;
  logic   legal;
  logic   held_legal;

  cxl_llr_sync acknowledge_sync (
    .clock    (hclk),
    .reset    (bridge_hclk_reset),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_synced)
  );

  // address phase
  assign accept = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign legal = ahb_hsize == 3'd2
              && ahb_haddr[1:0] == 2'b00
              && ahb_haddr[11:6] == 6'd0
              && ahb_haddr[5:2] <= LAST_INDEX;

  // accesses made in reset in the two cycles before
  logic accept_previous;
  logic accept_before;

  always_ff @(posedge hclk) begin
    accept_previous <= accept && ahb_reset;
    accept_before <= accept_previous && ahb_reset;
  end

  always_ff @(posedge hclk) begin
    // An access in the first cycle after hresetn rises arrives while our own
    // synchronized reset is still asserted for up to three edges. We hold it
    // that long instead of dropping it. A master in reset drives IDLE, so only
    // accesses made in reset count, and one accepted just before the reset is
    // dropped. The hold state comes from those accesses alone, never from the
    // state itself, so a power-up state can neither survive the reset nor stay
    // unknown through it.
    if (ahb_reset) begin
      if (accept) begin
        state <= HELD;
      end else if (accept_previous) begin
        state <= HELD_SECOND;
      end else if (accept_before) begin
        state <= HELD_THIRD;
      end else begin
        state <= IDLE;
      end
    end else begin
      case (state)
        IDLE, ERROR_LAST: begin
          if (accept && (!legal || bridge_hclk_reset)) begin
            state <= ERROR_FIRST;
          end else if (accept) begin
            state <= START;
          end else begin
            state <= IDLE;
          end
        end
        HELD, HELD_SECOND, HELD_THIRD: begin
          state <= held_legal && !bridge_hclk_reset ? START : ERROR_FIRST;
        end
        START: begin
          state <= bridge_hclk_reset ? ERROR_FIRST : WAIT;
        end
        WAIT: begin
          if (bridge_hclk_reset) begin
            state <= ERROR_FIRST;
          end else if (acknowledge_synced == request_toggle) begin
            state <= IDLE;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end
      endcase
    end
  end

  assign ahb_hreadyout = state == IDLE || state == ERROR_LAST;
  assign ahb_hresp = state == ERROR_FIRST || state == ERROR_LAST;

  // held access
  always_ff @(posedge hclk) begin
    if ((state == IDLE || state == ERROR_LAST) && accept) begin
      access_index <= ahb_haddr[5:2];
      access_write <= ahb_hwrite;
      held_legal <= legal;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == START && access_write) begin
      access_write_data <= ahb_hwdata[15:0];
    end
  end

  // The held access changes only while the toggles are equal, so the core side
  // reads it unsynchronized after its own synchronizer has seen the flip.
  always_ff @(posedge hclk) begin
    if (bridge_hclk_reset) begin
      request_toggle <= 1'b0;
    end else if (state == START) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == WAIT && acknowledge_synced == request_toggle && !access_write) begin
      ahb_hrdata <= access_read_data;
    end
  end

endmodule
