// Shared sizes, formats and host address map of the track finder
package tf_pkg;

  // sizes
  localparam int LANES = 26;
  localparam int CSC_LANES = 18;
  localparam int DT_LANES = 8;
  localparam int OUT_LANES = 5;
  localparam int STUBS = 10;
  localparam int CSC_STUBS = 6;
  localparam int STATIONS = 5;
  localparam int PAIRS = 40;
  localparam int CYCLES_PER_CROSSING = 3;

  // copies of the core reset, one per unit
  localparam int CORE_RESETS = 6;
  localparam int RESET_COMMANDS = 0;
  localparam int RESET_LANES = 1;
  localparam int RESET_CORE = 2;
  localparam int RESET_READOUT = 3;
  localparam int RESET_BRIDGE = 4;
  localparam int RESET_OUTPUT = 5;       // the output lanes' FIFO write enable

  // lane frames, {data[5:0], parity}
  localparam logic [6:0] IDLE_FRAME1 = 7'b1101000;
  localparam logic [6:0] IDLE_FRAME2 = 7'b0010111;

  // core pipeline schedule, in core cycles after frame 1 is presented in slot 0
  localparam int SRAM_READ_LATENCY = 4;  // core sram_addr register to the capture register output
  localparam int SRAM_WRITE_DELAY = 2;   // write data follows its address, NoBL pipelined part
  localparam int FRONT_EARLY = 3;        // bend, quality, coarse eta of every stub valid
  localparam int FRONT_LATE = 8;         // complete records of every stub valid
  localparam int MATCH_DELAY = 2;        // match_valid after record_valid
  localparam int TRACKS_DEPTH = 7;       // out_valid after match_valid

  // converted stub record
  typedef struct packed {
    logic              present;
    logic [11:0]       phi;
    logic [5:0]        eta;
    logic signed [5:0] bend;
    logic [2:0]        quality;
    logic [1:0]        coarse_eta;
  } record_t;

  // output word fields
  localparam int WORD_BITS = 60;

  // host address map, 32-bit word addresses, field addr[31:24]
  localparam logic [7:0] HOST_REGION_CORE_REGS = 8'h00;
  localparam logic [7:0] HOST_REGION_LOCAL     = 8'h01;  // addr[15:13] table, addr[12:0] entry
  localparam logic [7:0] HOST_REGION_WINDOW    = 8'h02;  // addr[15:10] pair, addr[9:0] entry
  localparam logic [7:0] HOST_REGION_RANK      = 8'h03;  // addr[14:11] copy, addr[10:0] entry
  localparam logic [7:0] HOST_REGION_SRAM      = 8'h04;  // addr[20:19] station, addr[18:0] entry
  localparam logic [7:0] HOST_REGION_READOUT   = 8'h05;  // injection and spy buffers
  localparam logic [7:0] HOST_REGION_FRAME     = 8'h06;  // lane receiver registers and counters
  localparam logic [7:0] HOST_REGION_MGMT      = 8'h10;  // Ethernet-domain registers and counters

  // core registers, addr[11:0] in HOST_REGION_CORE_REGS
  localparam logic [11:0] REG_ID            = 12'h000;  // read only, 32'h5446_0001
  localparam logic [11:0] REG_LANE_ENABLE   = 12'h002;  // 26 bits, reset all ones
  localparam logic [11:0] REG_BXN_OFFSET    = 12'h003;  // 2 bits
  localparam logic [11:0] REG_DT_PHI_SCALE  = 12'h010;  // + station (0 MB1, 1 MB2), 12 bits
  localparam logic [11:0] REG_DT_PHI_OFFSET = 12'h012;  // + station, 12 bits
  localparam logic [11:0] REG_DT_BEND_SCALE = 12'h014;  // + station, 6 bits
  localparam logic [11:0] REG_DT_ETA        = 12'h016;  // + station, {coarse eta[7:6], eta[5:0]}
  localparam logic [11:0] REG_BX_MISMATCH   = 12'h020;  // + stub, 16-bit counter
  localparam logic [11:0] REG_VALID_TRACK   = 12'h030;  // + candidate, 16-bit counter

  localparam logic [31:0] CORE_ID = 32'h5446_0001;

endpackage
