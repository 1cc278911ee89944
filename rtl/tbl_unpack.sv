module tbl_unpack (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic [7:0]        in_pick,
  input  logic [1:0]        in_comp,
  input  logic [4:0]        in_width,
  input  logic [4:0]        in_type,
  input  logic [3:0]        in_present,
  input  logic [7:0][127:0] element,
  output logic              out_valid,
  output logic [31:0]       out_data
);

  // format decode
  logic unorm;
  logic snorm;
  logic sint;
  logic integer_type;
  logic float_type;
  logic missing;

  assign unorm = in_type[0];
  assign snorm = in_type[1];
  assign sint = in_type[3];
  assign integer_type = in_type[2] | in_type[3];
  assign float_type = in_type[4];
  assign missing = !in_present[in_comp];

  // component width
  logic bits8;
  logic bits16;
  logic bits32;
  logic bits10;
  logic bits2;
  logic e5m6;
  logic e5m5;

  assign bits8 = in_width[0];
  assign bits16 = in_width[1];
  assign bits32 = in_width[2];
  assign bits10 = in_width[3] && in_comp != 2'd3;
  assign bits2 = in_width[3] && in_comp == 2'd3;
  assign e5m6 = in_width[4] && in_comp != 2'd2;
  assign e5m5 = in_width[4] && in_comp == 2'd2;

  // conversion chosen for this beat, at most one is set
  logic unorm8;
  logic snorm8;
  logic float8;
  logic unorm16;
  logic snorm16;
  logic float16;
  logic unorm32;
  logic snorm32;
  logic unorm10;
  logic snorm10;
  logic unorm2;
  logic snorm2;
  logic float11;
  logic float10;
  logic small_float;
  logic direct;

  assign unorm8 = !missing && bits8 && unorm;
  assign snorm8 = !missing && bits8 && snorm;
  assign float8 = !missing && bits8 && float_type;
  assign unorm16 = !missing && bits16 && unorm;
  assign snorm16 = !missing && bits16 && snorm;
  assign float16 = !missing && bits16 && float_type;
  assign unorm32 = !missing && bits32 && unorm;
  assign snorm32 = !missing && bits32 && snorm;
  assign unorm10 = !missing && bits10 && unorm;
  assign snorm10 = !missing && bits10 && snorm;
  assign unorm2 = !missing && bits2 && unorm;
  assign snorm2 = !missing && bits2 && snorm;
  assign float11 = !missing && e5m6;
  assign float10 = !missing && e5m5;
  assign small_float = float8 || float16 || float11 || float10;
  assign direct = missing || integer_type || (float_type && bits32);

  // slot and component select
  logic [127:0] slot_element;
  logic [31:0]  field32;
  logic [15:0]  field16;
  logic [7:0]   field8;
  logic [9:0]   field10;
  logic [1:0]   field2;
  logic [10:0]  field11;
  logic [9:0]   field_e5m5;

  always_comb begin
    slot_element = 128'd0;
    for (int s = 0; s < 8; s++) begin
      slot_element = slot_element | ({128{in_pick[s]}} & element[s]);
    end
  end

  assign field32 = slot_element[{in_comp, 5'd0} +: 32];
  assign field16 = slot_element[{1'b0, in_comp, 4'd0} +: 16];
  assign field8 = slot_element[{2'b00, in_comp, 3'd0} +: 8];
  assign field2 = slot_element[31:30];
  assign field11 = in_comp[0] ? slot_element[21:11] : slot_element[10:0];
  assign field_e5m5 = slot_element[31:22];

  always_comb begin
    case (in_comp)
      2'd0:    field10 = slot_element[9:0];
      2'd1:    field10 = slot_element[19:10];
      default: field10 = slot_element[29:20];
    endcase
  end

  // the snorm count runs on the sign run of the ones' complement (folded) value
  // it is one too high exactly when the magnitude is a power of two, and stage 2 then reads one bit higher
  // the magnitude flips the bits above the lowest one of a negative value, which keeps an adder off the path
  logic [6:0]  folded8;
  logic [6:0]  magnitude8;
  logic [6:0]  run8;
  logic        power8;
  logic [14:0] folded16;
  logic [14:0] magnitude16;
  logic [14:0] run16;
  logic        power16;
  logic [30:0] folded32;
  logic [30:0] magnitude32;
  logic [30:0] run32;
  logic        power32;
  logic [8:0]  folded10;
  logic [8:0]  magnitude10;
  logic [8:0]  run10;
  logic        power10;
  logic        power2;

  assign folded8 = field8[6:0] ^ {7{field8[7]}};
  assign run8 = field8[7:1] ^ field8[6:0];
  assign power8 = field8[7] && ((folded8 >> 1) & ~folded8) == 7'd0;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      magnitude8[i] = field8[i] ^ (field8[7] && (field8[6:0] & ((7'd1 << i) - 7'd1)) != 7'd0);
    end
  end

  assign folded16 = field16[14:0] ^ {15{field16[15]}};
  assign run16 = field16[15:1] ^ field16[14:0];
  assign power16 = field16[15] && ((folded16 >> 1) & ~folded16) == 15'd0;

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      magnitude16[i] = field16[i] ^ (field16[15] && (field16[14:0] & ((15'd1 << i) - 15'd1)) != 15'd0);
    end
  end

  assign folded32 = field32[30:0] ^ {31{field32[31]}};
  assign run32 = field32[31:1] ^ field32[30:0];
  assign power32 = field32[31] && ((folded32 >> 1) & ~folded32) == 31'd0;

  always_comb begin
    for (int i = 0; i < 31; i++) begin
      magnitude32[i] = field32[i] ^ (field32[31] && (field32[30:0] & ((31'd1 << i) - 31'd1)) != 31'd0);
    end
  end

  assign folded10 = field10[8:0] ^ {9{field10[9]}};
  assign run10 = field10[9:1] ^ field10[8:0];
  assign power10 = field10[9] && ((folded10 >> 1) & ~folded10) == 9'd0;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      magnitude10[i] = field10[i] ^ (field10[9] && (field10[8:0] & ((9'd1 << i) - 9'd1)) != 9'd0);
    end
  end

  assign power2 = field2[1];

  // small float fields with the hidden bit
  logic [2:0]  mantissa8;
  logic [10:0] mantissa16;
  logic [6:0]  mantissa11;
  logic [5:0]  mantissa10;
  logic [4:0]  float_exponent;

  assign mantissa8 = {field8[6:2] != 5'd0, field8[1:0]};
  assign mantissa16 = {field16[14:10] != 5'd0, field16[9:0]};
  assign mantissa11 = {field11[10:6] != 5'd0, field11[5:0]};
  assign mantissa10 = {field_e5m5[9:5] != 5'd0, field_e5m5[4:0]};

  always_comb begin
    float_exponent = field16[14:10];
    if (float8) begin
      float_exponent = field8[6:2];
    end else if (float11) begin
      float_exponent = field11[10:6];
    end else if (float10) begin
      float_exponent = field_e5m5[9:5];
    end
  end

  // leading-zero count input, the period window at the top and a stop bit below a snorm window
  logic [31:0] leading_input;

  assign leading_input = ({32{unorm8}} & {field8, 24'd0})
                       | ({32{snorm8}} & {run8, 1'b1, 24'd0})
                       | ({32{float8}} & {mantissa8, 29'd0})
                       | ({32{unorm16}} & {field16, 16'd0})
                       | ({32{snorm16}} & {run16, 1'b1, 16'd0})
                       | ({32{float16}} & {mantissa16, 21'd0})
                       | ({32{unorm32}} & field32)
                       | ({32{snorm32}} & {run32, 1'b1})
                       | ({32{unorm10}} & {field10, 22'd0})
                       | ({32{snorm10}} & {run10, 1'b1, 22'd0})
                       | ({32{unorm2}} & {field2, 30'd0})
                       | ({32{snorm2}} & {field2[1] ^ field2[0], 1'b1, 30'd0})
                       | ({32{float11}} & {mantissa11, 25'd0})
                       | ({32{float10}} & {mantissa10, 26'd0});

  // leading-zero count
  logic [15:0]      any2;
  logic [15:0]      count2;
  logic [7:0]       any4;
  logic [7:0][1:0]  count4;
  logic [3:0]       any8;
  logic [3:0][2:0]  count8;
  logic             upper_any;
  logic [1:0][3:0]  count16;
  logic [4:0]       leading;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      any2[i] = leading_input[2 * i + 1] | leading_input[2 * i];
      count2[i] = !leading_input[2 * i + 1];
    end
    for (int i = 0; i < 8; i++) begin
      any4[i] = any2[2 * i + 1] | any2[2 * i];
      count4[i] = any2[2 * i + 1] ? {1'b0, count2[2 * i + 1]} : {1'b1, count2[2 * i]};
    end
    for (int i = 0; i < 4; i++) begin
      any8[i] = any4[2 * i + 1] | any4[2 * i];
      count8[i] = any4[2 * i + 1] ? {1'b0, count4[2 * i + 1]} : {1'b1, count4[2 * i]};
    end
    for (int i = 0; i < 2; i++) begin
      count16[i] = any8[2 * i + 1] ? {1'b0, count8[2 * i + 1]} : {1'b1, count8[2 * i]};
    end
    upper_any = any8[3] | any8[2];
    leading = upper_any ? {1'b0, count16[1]} : {1'b1, count16[0]};
  end

  // direct results
  logic [31:0] extended;
  logic [31:0] direct_value;

  always_comb begin
    extended = field32;
    if (bits8) begin
      extended = {{24{sint & field8[7]}}, field8};
    end else if (bits16) begin
      extended = {{16{sint & field16[15]}}, field16};
    end else if (bits10) begin
      extended = {{22{sint & field10[9]}}, field10};
    end else if (bits2) begin
      extended = {{30{sint & field2[1]}}, field2};
    end
  end

  always_comb begin
    direct_value = extended;
    if (missing) begin
      if (in_comp != 2'd3) begin
        direct_value = 32'h0000_0000;
      end else if (integer_type) begin
        direct_value = 32'h0000_0001;
      end else begin
        direct_value = 32'h3F80_0000;
      end
    end
  end

  // magnitude repeated with the period of its conversion (the width for unorm, one less for snorm)
  // or the float mantissa once, for stage 2 to shift by the count
  logic [39:0] pattern;

  assign pattern = ({40{unorm8}} & {field8, field8, field8, field8, 8'd0})
                 | ({40{snorm8}} & {magnitude8, magnitude8, magnitude8, magnitude8, magnitude8[6:4], 9'd0})
                 | ({40{float8}} & {mantissa8, 37'd0})
                 | ({40{unorm16}} & {field16, field16, field16[15:8]})
                 | ({40{snorm16}} & {magnitude16, magnitude16, magnitude16[14:5]})
                 | ({40{float16}} & {mantissa16, 29'd0})
                 | ({40{unorm32}} & {field32, 8'd0})
                 | ({40{snorm32}} & {magnitude32, 9'd0})
                 | ({40{unorm10}} & {field10, field10, field10, field10[9:6], 6'd0})
                 | ({40{snorm10}} & {magnitude10, magnitude10, magnitude10, magnitude10[8:3], 7'd0})
                 | ({40{unorm2}} & {{13{field2}}, 14'd0})
                 | ({40{snorm2}} & {{25{field2[0]}}, 15'd0})
                 | ({40{float11}} & {mantissa11, 33'd0})
                 | ({40{float10}} & {mantissa10, 34'd0})
                 | ({40{direct}} & {direct_value, 8'd0});

  // flags
  logic       zero;
  logic       special;
  logic       power;
  logic       sign;
  logic [7:0] base;

  assign zero = ((unorm8 || snorm8) && field8 == 8'd0)
              || (float8 && field8[6:0] == 7'd0)
              || ((unorm16 || snorm16) && field16 == 16'd0)
              || (float16 && field16[14:0] == 15'd0)
              || ((unorm32 || snorm32) && field32 == 32'd0)
              || ((unorm10 || snorm10) && field10 == 10'd0)
              || ((unorm2 || snorm2) && field2 == 2'd0)
              || (float11 && field11 == 11'd0)
              || (float10 && field_e5m5 == 10'd0);

  assign special = small_float && float_exponent == 5'h1F;

  assign power = (snorm8 && power8)
              || (snorm16 && power16)
              || (snorm32 && power32)
              || (snorm10 && power10)
              || (snorm2 && power2);

  assign sign = ((snorm8 || float8) && field8[7])
             || ((snorm16 || float16) && field16[15])
             || (snorm32 && field32[31])
             || (snorm10 && field10[9])
             || (snorm2 && field2[1]);

  assign base = small_float ? 8'd112 + (float_exponent == 5'd0 ? 8'd1 : {3'd0, float_exponent}) : 8'd126;

  // stage 1 registers
  logic        stage1_clk;
  logic        s1_valid;
  logic [39:0] s1_pattern;
  logic [4:0]  s1_leading;
  logic [7:0]  s1_base;
  logic        s1_power;
  logic        s1_sign;
  logic        s1_zero;
  logic        s1_special;
  logic        s1_direct;

  tbl_icg u_stage1_gate (
    .clk     (clk),
    .en      (in_valid),
    .scan_en (scan_en),
    .gclk    (stage1_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge stage1_clk) begin
    s1_pattern <= pattern;
    s1_leading <= leading;
    s1_base <= base;
    s1_power <= power;
    s1_sign <= sign;
    s1_zero <= zero;
    s1_special <= special;
    s1_direct <= direct;
  end

  // normalize, the leading one lands at bit 24, or one above it for a power
  logic [24:0] shifted;
  logic [23:0] window;

  assign shifted = 25'((s1_pattern << s1_leading) >> 15);
  assign window = s1_power ? shifted[24:1] : shifted[23:0];

  // round, a tie cannot occur because the pattern repeats
  logic [23:0] rounded;
  logic [7:0]  exponent_low;
  logic [7:0]  exponent_high;
  logic [7:0]  exponent;

  assign rounded = {1'b0, window[23:1]} + {23'd0, window[0]};
  assign exponent_low = s1_base - {3'd0, s1_leading} + {7'd0, s1_power};
  assign exponent_high = exponent_low + 8'd1;

  always_comb begin
    exponent = rounded[23] ? exponent_high : exponent_low;
    if (s1_special) begin
      exponent = 8'hFF;
    end
    if (s1_zero) begin
      exponent = 8'h00;
    end
  end

  // assemble
  logic [31:0] result;

  assign result = s1_direct ? s1_pattern[39:8] : {s1_sign, exponent, rounded[22:0]};

  // stage 2 registers
  logic stage2_clk;

  tbl_icg u_stage2_gate (
    .clk     (clk),
    .en      (s1_valid),
    .scan_en (scan_en),
    .gclk    (stage2_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s1_valid;
    end
  end

  always_ff @(posedge stage2_clk) begin
    out_data <= result;
  end

endmodule
