// Baraboo testbench package

package baraboo_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CTRL            = 12'h004;
  localparam logic [11:0] REG_STATUS          = 12'h008;
  localparam logic [11:0] REG_HEAD            = 12'h00C;
  localparam logic [11:0] REG_TAIL            = 12'h010;
  localparam logic [11:0] REG_CODE            = 12'h014;
  localparam logic [11:0] REG_GAIN_SHIFT      = 12'h018;
  localparam logic [11:0] REG_IRQ_STATUS      = 12'h01C;
  localparam logic [11:0] REG_IRQ_ENABLE      = 12'h020;
  localparam logic [11:0] REG_DONE_COUNT      = 12'h024;
  localparam logic [11:0] REG_REJECT_COUNT    = 12'h028;
  localparam logic [11:0] REG_MALFORMED_COUNT = 12'h02C;

  localparam logic [31:0] ID_VALUE = 32'hBA5C0100;

  localparam logic [2:0] IRQ_MALFORMED = 3'b001;
  localparam logic [2:0] IRQ_REJECTED  = 3'b010;
  localparam logic [2:0] IRQ_DONE      = 3'b100;

  // Window and burst geometry
  localparam int INDEX_MASK = (1 << 24) - 1;
  localparam int WORD_MASK = (1 << 23) - 1;
  localparam int WINDOW_WORDS = 4096;
  localparam int BURST_SAMPLES = 2048;
  localparam int SEGMENT_SAMPLES = 256;
  localparam logic [7:0] MARKER = 8'hB5;

  function automatic string register_name(logic [11:0] address);
    case (address)
      REG_ID:              return "ID";
      REG_CTRL:            return "CTRL";
      REG_STATUS:          return "STATUS";
      REG_HEAD:            return "HEAD";
      REG_TAIL:            return "TAIL";
      REG_CODE:            return "CODE";
      REG_GAIN_SHIFT:      return "GAIN_SHIFT";
      REG_IRQ_STATUS:      return "IRQ_STATUS";
      REG_IRQ_ENABLE:      return "IRQ_ENABLE";
      REG_DONE_COUNT:      return "DONE_COUNT";
      REG_REJECT_COUNT:    return "REJECT_COUNT";
      REG_MALFORMED_COUNT: return "MALFORMED_COUNT";
      default:             return $sformatf("0x%03h", address);
    endcase
  endfunction

  // Reset value of every register
  function automatic logic [31:0] reset_value(logic [11:0] address);
    case (address)
      REG_ID:         return ID_VALUE;
      REG_CTRL:       return 32'h0000_00F0;
      REG_CODE:       return 32'h0000_0B3D;
      REG_GAIN_SHIFT: return 32'h0000_000F;
      default:        return 32'h0;
    endcase
  endfunction

  function automatic bit read_only(logic [11:0] address);
    return address inside {REG_ID, REG_STATUS, REG_TAIL, REG_DONE_COUNT, REG_REJECT_COUNT, REG_MALFORMED_COUNT};
  endfunction

  // Index arithmetic
  function automatic int index_offset(int index, int base);
    return (index - base) & INDEX_MASK;
  endfunction

  function automatic int word_distance(int index, int base);
    return ((index >>> 1) - (base >>> 1)) & WORD_MASK;
  endfunction

  // Fixed-point helpers
  function automatic longint round_shift(longint value, int bits);
    return (value + (64'sd1 <<< (bits - 1))) >>> bits;
  endfunction

  function automatic int saturate(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int sample_i(logic [31:0] word);
    return int'($signed(word[15:0]));
  endfunction

  function automatic int sample_q(logic [31:0] word);
    return int'($signed(word[31:16]));
  endfunction

  function automatic logic [31:0] pack_sample(int part_i, int part_q);
    logic [15:0] low;
    logic [15:0] high;
    low = part_i[15:0];
    high = part_q[15:0];
    return {high, low};
  endfunction

  // Phasor
  int sine_table[129];

  function automatic void build_sine_table();
    real pi;
    pi = 3.14159265358979323846;
    for (int i = 0; i <= 128; i++)
      sine_table[i] = $rtoi($floor(2047.0 * $sin(2.0 * pi * i / 512.0) + 0.5));
  endfunction

  function automatic int sin9(int phase);
    int quadrant;
    int r;
    quadrant = (phase >> 7) & 3;
    r = phase & 127;
    case (quadrant)
      0:       return sine_table[r];
      1:       return sine_table[128 - r];
      2:       return -sine_table[r];
      default: return -sine_table[128 - r];
    endcase
  endfunction

  function automatic int cos9(int phase);
    return sin9((phase + 128) & 511);
  endfunction

  // Phase of segment sample n at frequency v, about the segment centre
  function automatic int segment_phase(int frequency, int n);
    int theta;
    theta = (frequency * (2 * n - 255)) & ((1 << 17) - 1);
    return ((theta + 128) >> 8) & 511;
  endfunction

  function automatic void rotate(input int x_i, input int x_q, input int phase, output int y_i, output int y_q);
    longint c;
    longint s;
    c = longint'(cos9(phase));
    s = longint'(sin9(phase));
    y_i = int'(round_shift(x_i * c - x_q * s, 11));
    y_q = int'(round_shift(x_i * s + x_q * c, 11));
  endfunction

  // Subtraction that final estimates (g, w) of a segment describe at segment sample n
  function automatic void final_subtraction(input logic [31:0] replica, input int frequency, input int n,
                                            input int gain_i, input int gain_q, output int d_i, output int d_q);
    int u_i;
    int u_q;
    longint product_i;
    longint product_q;
    rotate(sample_i(replica), sample_q(replica), segment_phase(frequency, n), u_i, u_q);
    product_i = longint'(u_i) * gain_i - longint'(u_q) * gain_q;
    product_q = longint'(u_i) * gain_q + longint'(u_q) * gain_i;
    d_i = int'(round_shift(product_i, 12));
    d_q = int'(round_shift(product_q, 12));
  endfunction

  // CORDIC angle of a gain in units of 2 pi / 2^16
  localparam int CORDIC_STEPS = 14;
  localparam int CORDIC_ANGLE[CORDIC_STEPS] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};

  function automatic int cordic_angle(int x, int y);
    int big_x;
    int big_y;
    int next_x;
    int angle;
    big_x = 16 * x;
    big_y = 16 * y;
    angle = 0;
    if (big_x < 0) begin
      big_x = -big_x;
      big_y = -big_y;
      angle = 32768;
    end
    for (int i = 0; i < CORDIC_STEPS; i++) begin
      if (big_y >= 0) begin
        next_x = big_x + (big_y >>> i);
        big_y = big_y - (big_x >>> i);
        angle += CORDIC_ANGLE[i];
      end else begin
        next_x = big_x - (big_y >>> i);
        big_y = big_y + (big_x >>> i);
        angle -= CORDIC_ANGLE[i];
      end
      big_x = next_x;
    end
    return angle & 'hFFFF;
  endfunction

  function automatic int signed16(int value);
    logic [15:0] low;
    low = value[15:0];
    return int'($signed(low));
  endfunction

  // Estimate words
  function automatic logic [63:0] estimate_word(logic [7:0] tag, int segment, int frequency, int gain_i, int gain_q);
    return {tag, segment[2:0], 5'd0, frequency[15:0], gain_q[15:0], gain_i[15:0]};
  endfunction

  function automatic logic [63:0] rejection_word(logic [7:0] tag, bit zero_passes);
    return {tag, 3'd0, 1'b1, zero_passes, 3'd0, 48'd0};
  endfunction

  function automatic string estimate_text(logic [63:0] word);
    return $sformatf("tag %02h seg %0d rej %0d reason %0d res %0d w %0d g (%0d, %0d)", word[63:56], word[55:53],
                     word[52], word[51], word[50:48], $signed(word[47:32]), $signed(word[15:0]),
                     $signed(word[31:16]));
  endfunction

endpackage
