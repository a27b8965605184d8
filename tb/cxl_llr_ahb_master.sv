// AHB-Lite master for the register port, one transfer at a time
module cxl_llr_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        ahb_hsel,
  output logic        ahb_hwrite,
  output logic        ahb_hready,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp
);

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  int errors = 0;
  int wait_limit = 400;
  bit aborted = 0;
  bit busy = 0;
  int data_phase_cycle = 0;
  int reset_edges = 0;
  bit powered_up = 0;

  // address phase as the transfer task wants it
  logic       select = 1'b0;
  logic [1:0] transfer_type = HTRANS_IDLE;

  // single slave on the bus, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  // A master in reset drives IDLE, from the moment hresetn falls
  assign ahb_hsel = hresetn && select;
  assign ahb_htrans = hresetn ? transfer_type : HTRANS_IDLE;

  initial begin
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  function void error(string text);
    errors++;
    if (errors <= 20) $display("BENCH ERROR %0.3f ns: ahb: %s", $realtime, text);
  endfunction

  // Ready and OKAY are due from the first edge of an assertion, so they are checked after
  // that edge. The power-on reset is let off four edges, because hresetn is low from time 0
  // and there is no falling edge for the synchronizer to see.
  always @(posedge hclk) begin
    if (!hresetn) reset_edges++;
    else begin
      reset_edges = 0;
      powered_up = 1;
    end
    if (busy) data_phase_cycle++;
  end

  always @(negedge hclk) begin
    if (!hresetn && reset_edges > (powered_up ? 0 : 4) && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      error($sformatf("hreadyout %b hresp %b after edge %0d of an hresetn assertion", ahb_hreadyout, ahb_hresp, reset_edges));
  end

  // A reset of the bus drops the transfer in progress. Returns with aborted set.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [2:0] size, input logic [31:0] write_data,
                          output logic [31:0] read_data, output bit failed);
    int waited;
    aborted = 0;
    failed = 0;
    read_data = '0;
    @(negedge hclk);
    select = 1'b1;
    transfer_type = HTRANS_NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;

    // address phase ends at the first edge with hready high
    waited = 0;
    do begin
      @(posedge hclk);
      if (!hresetn) begin
        abort();
        return;
      end
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < wait_limit);

    @(negedge hclk);
    select = 1'b0;
    transfer_type = HTRANS_IDLE;
    ahb_hwdata = write_data;
    busy = 1;
    data_phase_cycle = 0;

    // data phase
    waited = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        abort();
        return;
      end
      waited++;
      if (ahb_hreadyout === 1'b1) break;
      if (ahb_hresp === 1'b1) begin
        // first cycle of the two-cycle ERROR response
        @(posedge hclk);
        if (!hresetn) begin
          abort();
          return;
        end
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1) error($sformatf("ERROR response to %h not two cycles long", address));
        failed = 1;
        break;
      end
      if (waited >= wait_limit) begin
        error($sformatf("transfer to %h never ended", address));
        break;
      end
    end
    if (!failed && ahb_hresp === 1'b1) begin
      error($sformatf("ERROR to %h without the first cycle", address));
      failed = 1;
    end
    if (!failed && waited < 2) error($sformatf("transfer to %h ended with no wait state", address));
    read_data = ahb_hrdata;
    busy = 0;
  endtask

  task automatic abort();
    aborted = 1;
    busy = 0;
    select = 1'b0;
    transfer_type = HTRANS_IDLE;
  endtask

endmodule
