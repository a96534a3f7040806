module dds_booth_rows #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int MULTIPLIER_WIDTH = 16,
  parameter bit MULTIPLIER_SIGNED = 1'b1,
  parameter int RESULT_WIDTH = 32,
  // an unsigned multiplier is extended with zeros, so its last digit is
  // never negative and needs no correction row
  localparam int EXTENDED_WIDTH = MULTIPLIER_SIGNED ? MULTIPLIER_WIDTH + MULTIPLIER_WIDTH % 2
                                                    : MULTIPLIER_WIDTH + 2 - MULTIPLIER_WIDTH % 2,
  localparam int DIGITS = EXTENDED_WIDTH / 2,
  localparam int ROWS = MULTIPLIER_SIGNED ? DIGITS + 1 : DIGITS
) (
  input  logic signed [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]          multiplier,
  output logic [ROWS-1:0][RESULT_WIDTH-1:0]    rows
);

  // radix-4 digits
  localparam int NEGATIVE_DIGITS = MULTIPLIER_SIGNED ? DIGITS : DIGITS - 1;
  localparam int BITS_WIDTH = MULTIPLIER_SIGNED ? EXTENDED_WIDTH + 1 : EXTENDED_WIDTH;

  logic [BITS_WIDTH-1:0] bits;

  if (MULTIPLIER_SIGNED) begin : signed_bits
    assign bits = BITS_WIDTH'($signed({multiplier, 1'b0}));
  end else begin : unsigned_bits
    assign bits = BITS_WIDTH'({multiplier, 1'b0});
  end

  // partial products
  // the +1 of a negative digit's row sits in the free bit 2i of row i+1,
  // or in a row of its own for the last digit
  logic [RESULT_WIDTH-1:0]    single_width;
  logic [RESULT_WIDTH-1:0]    double_width;
  logic [NEGATIVE_DIGITS-1:0] negative;

  assign single_width = RESULT_WIDTH'(multiplicand);
  assign double_width = RESULT_WIDTH'(multiplicand) << 1;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : encode
    logic [RESULT_WIDTH-1:0] row;

    if (digit < NEGATIVE_DIGITS) begin : booth
      logic high;
      logic middle;
      logic low;
      logic one;
      logic two;
      logic [RESULT_WIDTH-1:0] magnitude;

      assign high = bits[2*digit+2];
      assign middle = bits[2*digit+1];
      assign low = bits[2*digit];
      assign one = middle ^ low;
      assign two = (high && !middle && !low) || (!high && middle && low);
      assign negative[digit] = high && !(middle && low);
      assign magnitude = one ? single_width : two ? double_width : '0;
      assign row = (negative[digit] ? ~magnitude : magnitude) << (2 * digit);
    end else begin : top
      logic middle;
      logic low;

      assign middle = bits[2*digit+1];
      assign low = bits[2*digit];
      assign row = (middle && low ? double_width : middle || low ? single_width : '0) << (2 * digit);
    end

    if (digit == 0) begin : first
      assign rows[digit] = row;
    end else begin : next
      assign rows[digit] = row | (RESULT_WIDTH'(negative[digit-1]) << (2 * digit - 2));
    end
  end

  if (MULTIPLIER_SIGNED) begin : correction
    assign rows[DIGITS] = RESULT_WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2);
  end

endmodule
