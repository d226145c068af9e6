// Shared constants

package cir_pkg;

  // Ipatov code
  localparam int CODE_LENGTH = 127;

  // configuration fields
  localparam int CONFIG_BITS = 275;
  localparam int CODE_LSB = 0;
  localparam int CODE_BITS = 2 * CODE_LENGTH;
  localparam int LENGTH_LSB = 254;
  localparam int LENGTH_BITS = 10;
  localparam int KP_LSB = 264;
  localparam int KI_LSB = 268;
  localparam int SHIFT_LSB = 272;

  // accumulation length limits
  localparam int MIN_SYMBOLS = 16;
  localparam int MAX_SYMBOLS = 512;

  // result port
  localparam logic [6:0] STATUS_ADDR = 7'd127;

endpackage
