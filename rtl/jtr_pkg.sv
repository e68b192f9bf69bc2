// Shared sizes of the symbol-timing recovery block.
package jtr_pkg;

  // EQUALIZER
  localparam int TAPS = 2;                 // taps per antenna pair, 1 to 3

  // SAMPLE AND SYMBOL FORMATS
  localparam int SAMPLE_W = 12;            // west I or Q
  localparam int XO_W = 10;                // interpolated I or Q
  localparam int SOFT_W = 10;              // equalized I or Q
  localparam int DEC_W = 4;                // level index per axis
  localparam int TED_W = 12;
  localparam int PHASE_W = 16;             // 1/4096 sample per LSB
  localparam int COEF_W = 12;              // 1.0 = 1024

  // CONFIGURATION BUS
  localparam int CFG_ADDR_W = 6;
  localparam int CFG_DATA_W = 24;
  localparam logic [CFG_ADDR_W-1:0] CFG_OFFSET = 6'h00;
  localparam logic [CFG_ADDR_W-1:0] CFG_STATUS = 6'h01;
  localparam logic [CFG_ADDR_W-1:0] CFG_COEF = 6'h10;

endpackage
