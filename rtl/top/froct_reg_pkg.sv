// Register map

package froct_reg_pkg;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_CARRIER_INIT = 8'h01;
  localparam logic [7:0] ADDR_CARRIER = 8'h02;
  localparam logic [7:0] ADDR_ERRORS = 8'h03;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h04;
  localparam logic [7:0] ADDR_DISP_ADDR = 8'h05;
  localparam logic [7:0] ADDR_DISP_DATA = 8'h06;
  localparam logic [7:0] ADDR_STATUS = 8'h07;

  localparam logic [6:0] CARRIER_RESET = 7'd32;

  // Posted write as it crosses to the core
  typedef struct packed {
    logic [2:0]  address;
    logic [31:0] data;
  } posted_write_t;

  // Core registers as seen by the ring station
  typedef struct packed {
    logic [8:0]  disp_address;
    logic [31:0] frame_count;
    logic [2:0]  errors;
    logic [6:0]  carrier;
    logic [6:0]  carrier_init;
    logic        track;
  } mirror_t;

endpackage
