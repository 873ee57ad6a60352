// BX mismatch counters, one per stub, and valid track counters, one per candidate.
// Every compare has a register of its own ahead of its 16-bit saturating count. A host access
// is answered from registers two cycles after it arrives, the first cycle taking the counter
// number and the second the read data or the clear. No domain reset reaches the counts, so
// they run from configuration until a write clears them.
module tf_core_counters
  import tf_pkg::*;
(
  input  logic                     clk,

  // raw stubs of a data crossing, and its BXN
  input  logic                     stub_valid,
  input  logic [STUBS-1:0]         stub_present,
  input  logic [STUBS-1:0][1:0]    stub_bxn,
  input  logic [1:0]               crossing_bxn,

  // output word of a data crossing
  input  logic                     word_valid,
  input  logic [WORD_BITS-1:0]     word,

  // Accesses that the core decoded, outside the core reset. Address bits 4:0 are {0, stub}
  // or {1, candidate}. Taken is high in the cycle after an access.
  input  logic                     access,
  input  logic                     access_write,
  input  logic [4:0]               access_addr,
  output logic                     access_taken,
  output logic                     access_done,
  output logic [15:0]              access_rdata
);

  localparam int CANDIDATES = 3;
  localparam int COUNTERS = STUBS + CANDIDATES;

  // compares
  logic [COUNTERS-1:0] increment;

  always_ff @(posedge clk) begin
    for (int s = 0; s < STUBS; s++) begin
      increment[s] <= stub_valid && stub_present[s] && stub_bxn[s] != crossing_bxn;
    end
    // rank, sign, phi and eta of candidate k, because the sort ties the spare bits to zero
    for (int k = 0; k < CANDIDATES; k++) begin
      increment[STUBS+k] <= word_valid
                         && |{word[59-7*k -: 7], word[38-k], word[29-10*k -: 10]};
    end
  end

  // host access, counter number
  logic       request, request_write;
  logic [3:0] request_counter;

  always_ff @(posedge clk) begin
    request         <= access;
    request_write   <= access_write;
    request_counter <= access_addr[4] ? 4'(STUBS) + {2'd0, access_addr[1:0]} : access_addr[3:0];
  end

  assign access_taken = request;

  // host access, read data and clear
  /* verilator lint_off PROCASSINIT */  // counts keep their configuration value of 0
  logic [COUNTERS-1:0][15:0] count = '0;
  /* verilator lint_on PROCASSINIT */
  logic [COUNTERS-1:0]       clear;

  always_ff @(posedge clk) begin
    access_done  <= request;
    access_rdata <= '0;
    if (request && !request_write) access_rdata <= count[request_counter];
    for (int c = 0; c < COUNTERS; c++) begin
      clear[c] <= request && request_write && request_counter == 4'(c);
    end
  end

  // counts, a clear wins over a count in its cycle
  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (clear[c]) count[c] <= '0;
      else if (increment[c] && count[c] != '1) count[c] <= count[c] + 16'd1;
    end
  end

endmodule
