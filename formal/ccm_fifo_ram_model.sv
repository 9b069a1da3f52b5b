// FIFO storage flag model

// Stands in for the five macros behind ccm_fifo_ram. Only the flags that the
// prefetch and the decision read are kept: the all-idle flag, the start flag
// and the open-frame flag, with parity that checks good unless an upset is
// chosen. The data bits read as zero, so the data parity is good too.
module ccm_fifo_ram (
  input  logic         write_clk,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [305:0] write_data,
  input  logic         read_clk,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [305:0] read_data
);

  localparam int ALL_IDLE = 292;
  localparam int START    = 293;
  localparam int OPEN     = 296;

`ifdef FORMAL_FIFO_STORE
  localparam int ENTRIES = `FORMAL_FIFO_STORE;
`endif

  typedef struct packed {
    logic idle;
    logic start;
    logic open;
    logic bad;
  } flags_t;

  // Flags of the word being written
  flags_t written;

  (* anyseq *) logic write_upset;

  always_comb begin
    written.idle  = write_data[ALL_IDLE];
    written.start = write_data[START];
    written.open  = write_data[OPEN];
`ifdef FORMAL_FIFO_UPSET
    written.bad   = write_upset;
`else
    written.bad   = 1'b0;
`endif
  end

  // Entry kept exactly. Every address is kept with FORMAL_FIFO_STORE, else only
  // one address chosen freely at the start, and the others read free flags.
  logic [5:0] tracked_address;
  flags_t     tracked_flags;
  flags_t     stored;
  flags_t     read_flags;

  // Take the tracked address from a free value at the first write clock edge
  (* anyseq *) logic [5:0] free_address;

  logic [5:0] tracked_address_q = '0;
  logic       tracked_chosen_q  = 1'b0;

  always_ff @(posedge write_clk) begin
    if (!tracked_chosen_q) begin
      tracked_address_q <= free_address;
      tracked_chosen_q  <= 1'b1;
    end
  end

  assign tracked_address = tracked_chosen_q ? tracked_address_q : free_address;

  (* anyseq *) flags_t free_flags;

`ifdef FORMAL_FIFO_STORE
  flags_t entries [ENTRIES];

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      entries[write_address[$clog2(ENTRIES)-1:0]] <= written;
    end
  end

  assign stored        = entries[read_address[$clog2(ENTRIES)-1:0]];
  assign read_flags    = stored;
  assign tracked_flags = entries[tracked_address[$clog2(ENTRIES)-1:0]];
`else
  flags_t tracked_q;

  always_ff @(posedge write_clk) begin
    if (write_enable && write_address == tracked_address) begin
      tracked_q <= written;
    end
  end

  assign stored        = tracked_q;
  assign read_flags    = read_address == tracked_address ? stored : free_flags;
  assign tracked_flags = tracked_q;
`endif

  // Read port, registered on the read clock like the macro
  flags_t read_q;

  always_ff @(posedge read_clk) begin
    if (read_enable) begin
      read_q <= read_flags;
    end
  end

  // Rebuild the side word with matching parity
  always_comb begin
    read_data           = '0;
    read_data[291:288]  = {4{read_q.idle}};
    read_data[ALL_IDLE] = read_q.idle;
    read_data[START]    = read_q.start;
    read_data[OPEN]     = read_q.open;
    read_data[305]      = ^read_data[296:256] ^ read_q.bad;
  end

endmodule
