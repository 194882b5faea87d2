// Gather multiplexer for one code bit of the correction window.
module sfc_gather #(
  parameter int WINDOW_COLUMNS = 17
) (
  input  logic [WINDOW_COLUMNS-1:0]         top,            // row y-1, one bit per ring slot
  input  logic [WINDOW_COLUMNS-1:0]         middle,         // row y
  input  logic [WINDOW_COLUMNS-1:0]         bottom,         // row y+1
  input  logic [$clog2(WINDOW_COLUMNS)-1:0] column_select,
  input  logic [1:0]                        row_select,     // 0 top, 1 middle, 2 bottom
  output logic                              bit_out
);

  logic top_bit;
  logic middle_bit;
  logic bottom_bit;

  // COLUMN SELECT
  // The select never exceeds WINDOW_COLUMNS-1, so the unused codes of the
  // index need no decoding.
  assign top_bit    = top[column_select];
  assign middle_bit = middle[column_select];
  assign bottom_bit = bottom[column_select];

  // ROW SELECT
  assign bit_out = row_select[1] ? bottom_bit : (row_select[0] ? middle_bit : top_bit);

endmodule
