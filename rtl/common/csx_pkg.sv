// Constants shared by the partition and the top.
package csx_pkg;

  // WORD FORMATS
  localparam int WORD_BITS  = 384;  // one 4x4 complex matrix
  localparam int ANGLE_BITS = 96;   // one compressed tone
  localparam int INDEX_BITS = 11;   // precoder matrix index
  localparam int ADDR_BITS  = 9;    // word address inside a partition

  // CREDITS
  localparam int CIN_CREDITS  = 2;
  localparam int RIN_CREDITS  = 2;
  localparam int COUT_CREDITS = 4;

  // MATRIX STORE
  localparam int WB_DEPTH    = 8;   // write buffer entries
  localparam int URGENT_WAIT = 16;  // cycles before a buffered write asks for a free cycle
  localparam int SRAM_COUNT  = 6;   // 256x128 macros per partition

endpackage
