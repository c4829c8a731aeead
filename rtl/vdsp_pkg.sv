// Shared encodings of the Salida-VDSP microcode and pipeline control.
package vdsp_pkg;

  // INSTRUCTION CLASSES
  typedef enum logic [3:0] {
    CL_NOP   = 4'd0,
    CL_MOVE  = 4'd1,
    CL_MAC   = 4'd2,
    CL_CMAC  = 4'd3,
    CL_ACS   = 4'd4,
    CL_GFMUL = 4'd5,
    CL_GFMAC = 4'd6,
    CL_GFLD  = 4'd7,
    CL_LOOP  = 4'd8,
    CL_JUMP  = 4'd9,
    CL_SETA  = 4'd10,
    CL_WAIT  = 4'd11,
    CL_GRANT = 4'd12,
    CL_HALT  = 4'd13,
    CL_STAT  = 4'd14,
    CL_RSVD  = 4'd15
  } op_class_t;

  // WRITE-PATH MODES
  localparam logic [1:0] SX_STRAIGHT  = 2'd0;
  localparam logic [1:0] SX_SHUFFLE   = 2'd1;
  localparam logic [1:0] SX_UNSHUFFLE = 2'd2;
  localparam logic [1:0] SX_EXCHANGE  = 2'd3;

  // PACKET KINDS
  localparam logic [3:0] PKT_SAMPLES = 4'd1;
  localparam logic [3:0] PKT_CODE    = 4'd2;
  localparam logic [3:0] PKT_COEF    = 4'd3;
  localparam logic [3:0] PKT_REGS    = 4'd4;
  localparam logic [3:0] PKT_START   = 4'd5;

  // REGISTER INDICES
  localparam logic [7:0] REG_SHIFT = 8'h00;
  localparam logic [7:0] REG_POLY  = 8'h01;
  localparam logic [7:0] REG_CSTEP = 8'h02;
  localparam logic [7:0] REG_RAGU  = 8'h03;
  localparam logic [7:0] REG_WAGU  = 8'h04;
  localparam logic [7:0] REG_SPTR  = 8'h05;
  localparam logic [7:0] REG_LOOP0 = 8'h06;
  localparam logic [7:0] REG_LOOP1 = 8'h07;
  localparam logic [7:0] REG_LOOP2 = 8'h08;
  localparam logic [7:0] REG_XPAT  = 8'h10;  // 0x10 to 0x17, two per pattern

  // ACS BOUND
  // Butterflies per ACS operation. A trellis step takes two operations at sixteen slices,
  // three from 11 to 15 slices and four from 8 to 10.
  function automatic int acs_bound(int slices);
    if (slices >= 16)
      return 16;
    else if (slices >= 11)
      return 11;
    else
      return 8;
  endfunction

  // OPERATION CONTROL CARRIED DOWN THE PIPELINE
  typedef struct packed {
    logic       valid;
    op_class_t  cls;
    logic [7:0] wmask;
    logic [1:0] xp;
    logic [1:0] sx;
    logic       out;
    logic [2:0] outw;
    logic       clr;
    logic       sub;
    logic       add;
  } op_ctl_t;

endpackage
