// Link header fields and shared sizes
package mce_pkg;

  localparam int HDR_WIDTH = 74;
  localparam int DATA_WIDTH = 256;
  localparam int ENTRIES = 32;
  localparam int GROUPS = 128;
  localparam int MAX_MEMBERS = 8;
  localparam int CREDITS = 8;

  // Header bit positions
  localparam int CLS_LSB = 72;
  localparam int PORT_LSB = 66;
  localparam int TAG_LSB = 58;
  localparam int GROUP_LSB = 51;
  localparam int STATUS_LSB = 49;
  localparam int SLICE_LSB = 47;
  localparam int ADDR_LSB = 0;

  localparam logic [1:0] CLS_LOAD_REQ = 2'd0;
  localparam logic [1:0] CLS_STORE_REQ = 2'd1;
  localparam logic [1:0] CLS_LOAD_CPL = 2'd2;
  localparam logic [1:0] CLS_STORE_CPL = 2'd3;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_MEMBER_ERROR = 2'd1;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;

  typedef struct packed {
    logic [1:0]  cls;
    logic [5:0]  port;
    logic [7:0]  tag;
    logic [6:0]  group;
    logic [1:0]  status;
    logic [1:0]  slice;
    logic [46:0] addr;
  } header_t;

  // Table bus targets
  localparam logic [2:0] TARGET_GROUP = 3'd0;
  localparam logic [2:0] TARGET_STATUS = 3'd5;

endpackage
