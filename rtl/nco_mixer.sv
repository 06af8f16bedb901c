// Numerically controlled oscillator and complex mixer.
// Each accepted sample is mixed for every carrier in turn, one carrier a
// cycle from carrier 0 up. A carrier's phase accumulator gives the angle and
// a quarter-wave table gives the magnitudes and signs of sine and cosine.
// Every product is formed as two half products, and the signed sums are
// resolved over two cycles, low bits first.
module nco_mixer #(
  parameter int CARRIERS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      smp_valid,
  input  logic signed [15:0]        smp_i,
  input  logic signed [15:0]        smp_q,
  input  logic [4:0]                smp_phase,
  input  logic [3:0]                smp_slot,
  input  logic [CARRIERS-1:0]       smp_active,
  input  logic [CARRIERS-1:0]       smp_first,
  input  logic [32*CARRIERS-1:0]    nco_freq,
  output logic                      mix_valid,
  output logic [2:0]                mix_carrier,
  output logic                      mix_first,
  output logic [4:0]                mix_phase,
  output logic [3:0]                mix_slot,
  output logic signed [17:0]        mix_i,
  output logic signed [17:0]        mix_q
);

  localparam logic [2:0] LAST_CARRIER = 3'(CARRIERS - 1);

  // Quarter-wave table, round(32767 sin(2 pi (a + 0.5) / 1024))
  function automatic logic [14:0] quarter_sine(input logic [7:0] address);
    case (address)
      8'd0: quarter_sine = 15'd101;
      8'd1: quarter_sine = 15'd302;
      8'd2: quarter_sine = 15'd503;
      8'd3: quarter_sine = 15'd704;
      8'd4: quarter_sine = 15'd905;
      8'd5: quarter_sine = 15'd1106;
      8'd6: quarter_sine = 15'd1307;
      8'd7: quarter_sine = 15'd1507;
      8'd8: quarter_sine = 15'd1708;
      8'd9: quarter_sine = 15'd1909;
      8'd10: quarter_sine = 15'd2110;
      8'd11: quarter_sine = 15'd2310;
      8'd12: quarter_sine = 15'd2511;
      8'd13: quarter_sine = 15'd2711;
      8'd14: quarter_sine = 15'd2911;
      8'd15: quarter_sine = 15'd3112;
      8'd16: quarter_sine = 15'd3312;
      8'd17: quarter_sine = 15'd3512;
      8'd18: quarter_sine = 15'd3712;
      8'd19: quarter_sine = 15'd3911;
      8'd20: quarter_sine = 15'd4111;
      8'd21: quarter_sine = 15'd4310;
      8'd22: quarter_sine = 15'd4509;
      8'd23: quarter_sine = 15'd4708;
      8'd24: quarter_sine = 15'd4907;
      8'd25: quarter_sine = 15'd5106;
      8'd26: quarter_sine = 15'd5305;
      8'd27: quarter_sine = 15'd5503;
      8'd28: quarter_sine = 15'd5701;
      8'd29: quarter_sine = 15'd5899;
      8'd30: quarter_sine = 15'd6096;
      8'd31: quarter_sine = 15'd6294;
      8'd32: quarter_sine = 15'd6491;
      8'd33: quarter_sine = 15'd6688;
      8'd34: quarter_sine = 15'd6885;
      8'd35: quarter_sine = 15'd7081;
      8'd36: quarter_sine = 15'd7277;
      8'd37: quarter_sine = 15'd7473;
      8'd38: quarter_sine = 15'd7669;
      8'd39: quarter_sine = 15'd7864;
      8'd40: quarter_sine = 15'd8059;
      8'd41: quarter_sine = 15'd8254;
      8'd42: quarter_sine = 15'd8448;
      8'd43: quarter_sine = 15'd8642;
      8'd44: quarter_sine = 15'd8836;
      8'd45: quarter_sine = 15'd9030;
      8'd46: quarter_sine = 15'd9223;
      8'd47: quarter_sine = 15'd9416;
      8'd48: quarter_sine = 15'd9608;
      8'd49: quarter_sine = 15'd9800;
      8'd50: quarter_sine = 15'd9992;
      8'd51: quarter_sine = 15'd10183;
      8'd52: quarter_sine = 15'd10374;
      8'd53: quarter_sine = 15'd10564;
      8'd54: quarter_sine = 15'd10754;
      8'd55: quarter_sine = 15'd10944;
      8'd56: quarter_sine = 15'd11133;
      8'd57: quarter_sine = 15'd11322;
      8'd58: quarter_sine = 15'd11511;
      8'd59: quarter_sine = 15'd11699;
      8'd60: quarter_sine = 15'd11886;
      8'd61: quarter_sine = 15'd12074;
      8'd62: quarter_sine = 15'd12260;
      8'd63: quarter_sine = 15'd12446;
      8'd64: quarter_sine = 15'd12632;
      8'd65: quarter_sine = 15'd12817;
      8'd66: quarter_sine = 15'd13002;
      8'd67: quarter_sine = 15'd13187;
      8'd68: quarter_sine = 15'd13370;
      8'd69: quarter_sine = 15'd13554;
      8'd70: quarter_sine = 15'd13736;
      8'd71: quarter_sine = 15'd13919;
      8'd72: quarter_sine = 15'd14101;
      8'd73: quarter_sine = 15'd14282;
      8'd74: quarter_sine = 15'd14462;
      8'd75: quarter_sine = 15'd14643;
      8'd76: quarter_sine = 15'd14822;
      8'd77: quarter_sine = 15'd15001;
      8'd78: quarter_sine = 15'd15180;
      8'd79: quarter_sine = 15'd15358;
      8'd80: quarter_sine = 15'd15535;
      8'd81: quarter_sine = 15'd15712;
      8'd82: quarter_sine = 15'd15888;
      8'd83: quarter_sine = 15'd16063;
      8'd84: quarter_sine = 15'd16238;
      8'd85: quarter_sine = 15'd16413;
      8'd86: quarter_sine = 15'd16586;
      8'd87: quarter_sine = 15'd16759;
      8'd88: quarter_sine = 15'd16932;
      8'd89: quarter_sine = 15'd17104;
      8'd90: quarter_sine = 15'd17275;
      8'd91: quarter_sine = 15'd17445;
      8'd92: quarter_sine = 15'd17615;
      8'd93: quarter_sine = 15'd17784;
      8'd94: quarter_sine = 15'd17953;
      8'd95: quarter_sine = 15'd18121;
      8'd96: quarter_sine = 15'd18288;
      8'd97: quarter_sine = 15'd18454;
      8'd98: quarter_sine = 15'd18620;
      8'd99: quarter_sine = 15'd18785;
      8'd100: quarter_sine = 15'd18950;
      8'd101: quarter_sine = 15'd19113;
      8'd102: quarter_sine = 15'd19276;
      8'd103: quarter_sine = 15'd19438;
      8'd104: quarter_sine = 15'd19600;
      8'd105: quarter_sine = 15'd19761;
      8'd106: quarter_sine = 15'd19921;
      8'd107: quarter_sine = 15'd20080;
      8'd108: quarter_sine = 15'd20238;
      8'd109: quarter_sine = 15'd20396;
      8'd110: quarter_sine = 15'd20553;
      8'd111: quarter_sine = 15'd20709;
      8'd112: quarter_sine = 15'd20865;
      8'd113: quarter_sine = 15'd21019;
      8'd114: quarter_sine = 15'd21173;
      8'd115: quarter_sine = 15'd21326;
      8'd116: quarter_sine = 15'd21479;
      8'd117: quarter_sine = 15'd21630;
      8'd118: quarter_sine = 15'd21781;
      8'd119: quarter_sine = 15'd21930;
      8'd120: quarter_sine = 15'd22079;
      8'd121: quarter_sine = 15'd22227;
      8'd122: quarter_sine = 15'd22375;
      8'd123: quarter_sine = 15'd22521;
      8'd124: quarter_sine = 15'd22667;
      8'd125: quarter_sine = 15'd22812;
      8'd126: quarter_sine = 15'd22956;
      8'd127: quarter_sine = 15'd23099;
      8'd128: quarter_sine = 15'd23241;
      8'd129: quarter_sine = 15'd23382;
      8'd130: quarter_sine = 15'd23522;
      8'd131: quarter_sine = 15'd23662;
      8'd132: quarter_sine = 15'd23801;
      8'd133: quarter_sine = 15'd23938;
      8'd134: quarter_sine = 15'd24075;
      8'd135: quarter_sine = 15'd24211;
      8'd136: quarter_sine = 15'd24346;
      8'd137: quarter_sine = 15'd24480;
      8'd138: quarter_sine = 15'd24613;
      8'd139: quarter_sine = 15'd24746;
      8'd140: quarter_sine = 15'd24877;
      8'd141: quarter_sine = 15'd25007;
      8'd142: quarter_sine = 15'd25137;
      8'd143: quarter_sine = 15'd25265;
      8'd144: quarter_sine = 15'd25393;
      8'd145: quarter_sine = 15'd25519;
      8'd146: quarter_sine = 15'd25645;
      8'd147: quarter_sine = 15'd25770;
      8'd148: quarter_sine = 15'd25893;
      8'd149: quarter_sine = 15'd26016;
      8'd150: quarter_sine = 15'd26138;
      8'd151: quarter_sine = 15'd26259;
      8'd152: quarter_sine = 15'd26378;
      8'd153: quarter_sine = 15'd26497;
      8'd154: quarter_sine = 15'd26615;
      8'd155: quarter_sine = 15'd26732;
      8'd156: quarter_sine = 15'd26848;
      8'd157: quarter_sine = 15'd26962;
      8'd158: quarter_sine = 15'd27076;
      8'd159: quarter_sine = 15'd27189;
      8'd160: quarter_sine = 15'd27300;
      8'd161: quarter_sine = 15'd27411;
      8'd162: quarter_sine = 15'd27521;
      8'd163: quarter_sine = 15'd27629;
      8'd164: quarter_sine = 15'd27737;
      8'd165: quarter_sine = 15'd27843;
      8'd166: quarter_sine = 15'd27949;
      8'd167: quarter_sine = 15'd28053;
      8'd168: quarter_sine = 15'd28157;
      8'd169: quarter_sine = 15'd28259;
      8'd170: quarter_sine = 15'd28360;
      8'd171: quarter_sine = 15'd28460;
      8'd172: quarter_sine = 15'd28560;
      8'd173: quarter_sine = 15'd28658;
      8'd174: quarter_sine = 15'd28755;
      8'd175: quarter_sine = 15'd28850;
      8'd176: quarter_sine = 15'd28945;
      8'd177: quarter_sine = 15'd29039;
      8'd178: quarter_sine = 15'd29131;
      8'd179: quarter_sine = 15'd29223;
      8'd180: quarter_sine = 15'd29313;
      8'd181: quarter_sine = 15'd29403;
      8'd182: quarter_sine = 15'd29491;
      8'd183: quarter_sine = 15'd29578;
      8'd184: quarter_sine = 15'd29664;
      8'd185: quarter_sine = 15'd29749;
      8'd186: quarter_sine = 15'd29832;
      8'd187: quarter_sine = 15'd29915;
      8'd188: quarter_sine = 15'd29997;
      8'd189: quarter_sine = 15'd30077;
      8'd190: quarter_sine = 15'd30156;
      8'd191: quarter_sine = 15'd30234;
      8'd192: quarter_sine = 15'd30311;
      8'd193: quarter_sine = 15'd30387;
      8'd194: quarter_sine = 15'd30462;
      8'd195: quarter_sine = 15'd30535;
      8'd196: quarter_sine = 15'd30607;
      8'd197: quarter_sine = 15'd30679;
      8'd198: quarter_sine = 15'd30749;
      8'd199: quarter_sine = 15'd30818;
      8'd200: quarter_sine = 15'd30885;
      8'd201: quarter_sine = 15'd30952;
      8'd202: quarter_sine = 15'd31017;
      8'd203: quarter_sine = 15'd31082;
      8'd204: quarter_sine = 15'd31145;
      8'd205: quarter_sine = 15'd31206;
      8'd206: quarter_sine = 15'd31267;
      8'd207: quarter_sine = 15'd31327;
      8'd208: quarter_sine = 15'd31385;
      8'd209: quarter_sine = 15'd31442;
      8'd210: quarter_sine = 15'd31498;
      8'd211: quarter_sine = 15'd31553;
      8'd212: quarter_sine = 15'd31607;
      8'd213: quarter_sine = 15'd31659;
      8'd214: quarter_sine = 15'd31710;
      8'd215: quarter_sine = 15'd31760;
      8'd216: quarter_sine = 15'd31809;
      8'd217: quarter_sine = 15'd31857;
      8'd218: quarter_sine = 15'd31903;
      8'd219: quarter_sine = 15'd31949;
      8'd220: quarter_sine = 15'd31993;
      8'd221: quarter_sine = 15'd32036;
      8'd222: quarter_sine = 15'd32077;
      8'd223: quarter_sine = 15'd32118;
      8'd224: quarter_sine = 15'd32157;
      8'd225: quarter_sine = 15'd32195;
      8'd226: quarter_sine = 15'd32232;
      8'd227: quarter_sine = 15'd32267;
      8'd228: quarter_sine = 15'd32302;
      8'd229: quarter_sine = 15'd32335;
      8'd230: quarter_sine = 15'd32367;
      8'd231: quarter_sine = 15'd32397;
      8'd232: quarter_sine = 15'd32427;
      8'd233: quarter_sine = 15'd32455;
      8'd234: quarter_sine = 15'd32482;
      8'd235: quarter_sine = 15'd32508;
      8'd236: quarter_sine = 15'd32533;
      8'd237: quarter_sine = 15'd32556;
      8'd238: quarter_sine = 15'd32578;
      8'd239: quarter_sine = 15'd32599;
      8'd240: quarter_sine = 15'd32619;
      8'd241: quarter_sine = 15'd32637;
      8'd242: quarter_sine = 15'd32655;
      8'd243: quarter_sine = 15'd32671;
      8'd244: quarter_sine = 15'd32685;
      8'd245: quarter_sine = 15'd32699;
      8'd246: quarter_sine = 15'd32711;
      8'd247: quarter_sine = 15'd32722;
      8'd248: quarter_sine = 15'd32732;
      8'd249: quarter_sine = 15'd32741;
      8'd250: quarter_sine = 15'd32748;
      8'd251: quarter_sine = 15'd32755;
      8'd252: quarter_sine = 15'd32759;
      8'd253: quarter_sine = 15'd32763;
      8'd254: quarter_sine = 15'd32766;
      8'd255: quarter_sine = 15'd32767;
    endcase
  endfunction

  // Three words to sum and carry, as {carry, sum}, modulo 2^17
  function automatic logic [33:0] carry_save(input logic [16:0] a, input logic [16:0] b, input logic [16:0] c);
    logic [16:0] sum;
    logic [15:0] carry;
    sum   = a ^ b ^ c;
    carry = (a[15:0] & b[15:0]) | (a[15:0] & c[15:0]) | (b[15:0] & c[15:0]);
    carry_save = {carry, 1'b0, sum};
  endfunction

  logic [2:0]          slot_carrier;
  logic                slot_busy;
  logic                slot_active;
  logic                slot_first;
  logic [CARRIERS-1:0] slot_hit;
  logic [11:0]         phase_low;
  logic [19:0]         phase_high;
  logic [31:0]         frequency_selected;
  logic [12:0]         phase_low_next;

  logic [CARRIERS-1:0][11:0] accumulator_low;
  logic [CARRIERS-1:0][19:0] accumulator_high;
  logic [CARRIERS-1:0]       low_clk;
  logic [CARRIERS-1:0]       high_clk;

  logic                angle_valid;
  logic [2:0]          angle_carrier;
  logic                angle_first;
  logic [4:0]          angle_phase;
  logic [3:0]          angle_slot;
  logic signed [15:0]  angle_xi;
  logic signed [15:0]  angle_xq;
  logic [19:0]         angle_high;
  logic [19:0]         angle_step;
  logic                angle_carry;
  logic [1:0]          angle_quadrant;
  logic [7:0]          angle_sine_address;
  logic [7:0]          angle_cosine_address;
  logic                angle_clk;

  logic [1:0]          quadrant;
  logic [7:0]          sine_address;
  logic [7:0]          cosine_address;

  // Sums are indexed 0 for I and 1 for Q. Each sum has a cosine term and a
  // sine term, indexed 0 and 1.
  logic [14:0]           sine_magnitude;
  logic [14:0]           cosine_magnitude;
  logic                  sine_negative;
  logic                  cosine_negative;
  logic [1:0][1:0][15:0] term_sample;
  logic [1:0][1:0][14:0] term_magnitude;
  logic [1:0][1:0]       term_negative;

  logic                  table_valid;
  logic [2:0]            table_carrier;
  logic                  table_first;
  logic [4:0]            table_phase;
  logic [3:0]            table_slot;
  logic [1:0][1:0][15:0] table_sample;
  logic [1:0][1:0][14:0] table_magnitude;
  logic [1:0][1:0]       table_negative;
  logic [1:0]            table_clk;

  logic                  product_valid;
  logic [2:0]            product_carrier;
  logic                  product_first;
  logic [4:0]            product_phase;
  logic [3:0]            product_slot;
  logic [1:0][1:0][22:0] product_high;
  logic [1:0][1:0][23:0] product_low;
  logic [1:0][1:0]       product_negative;
  logic                  product_clk;

  logic [1:0][3:0][31:0] operand;
  logic [1:0][14:0]      rounding;
  logic [1:0][17:0]      low_total;
  logic [1:0][33:0]      high_first;
  logic [1:0][33:0]      high_second;

  logic                  partial_valid;
  logic [2:0]            partial_carrier;
  logic                  partial_first;
  logic [4:0]            partial_phase;
  logic [3:0]            partial_slot;
  logic [1:0][16:0]      partial_sum;
  logic [1:0][16:0]      partial_carry;
  logic [1:0][2:0]       partial_low;
  logic                  partial_clk;
  logic [1:0][16:0]      output_sum;
  logic                  output_clk;

  // Carrier slot sequencer
  assign slot_busy = smp_valid | (slot_carrier != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_carrier <= 3'd0;
    end else if (slot_busy) begin
      slot_carrier <= (slot_carrier == LAST_CARRIER) ? 3'd0 : slot_carrier + 3'd1;
    end
  end

  // The first sample of a carrier is mixed at angle zero, which the select
  // gives by selecting no accumulator.
  always_comb begin
    slot_active        = 1'b0;
    slot_first         = 1'b0;
    phase_low          = '0;
    phase_high         = '0;
    frequency_selected = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      slot_hit[c]        = slot_busy & (slot_carrier == 3'(c));
      slot_active        = slot_active | (slot_hit[c] & smp_active[c]);
      slot_first         = slot_first | (slot_hit[c] & smp_first[c]);
      phase_low          = phase_low | ({12{slot_hit[c] & !smp_first[c]}} & accumulator_low[c]);
      phase_high         = phase_high | ({20{slot_hit[c] & !smp_first[c]}} & accumulator_high[c]);
      frequency_selected = frequency_selected | ({32{slot_hit[c]}} & nco_freq[32*c +: 32]);
    end
  end

  // Phase accumulators
  // Bits 11:0 are updated in the slot and bits 31:12 a cycle later with the
  // carry. A carrier comes back CARRIERS + 1 cycles later at the earliest.
  assign phase_low_next = {1'b0, phase_low} + {1'b0, frequency_selected[11:0]};

  for (genvar c = 0; c < CARRIERS; c++) begin : g_phase
    logic [11:0] low;
    logic [19:0] high;

    clock_gate u_low_gate (
      .clk       (clk),
      .enable    (slot_hit[c] & smp_active[c]),
      .test_mode (test_mode),
      .gclk      (low_clk[c])
    );

    always_ff @(posedge low_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        low <= '0;
      end else begin
        low <= phase_low_next[11:0];
      end
    end

    clock_gate u_high_gate (
      .clk       (clk),
      .enable    (angle_valid & (angle_carrier == 3'(c))),
      .test_mode (test_mode),
      .gclk      (high_clk[c])
    );

    always_ff @(posedge high_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        high <= '0;
      end else begin
        high <= angle_high + angle_step + {19'd0, angle_carry};
      end
    end

    assign accumulator_low[c]  = low;
    assign accumulator_high[c] = high;
  end

  // Table addresses
  // Quadrants 1 and 3 read the sine mirrored and the cosine direct.
  assign quadrant       = phase_high[19:18];
  assign sine_address   = quadrant[0] ? ~phase_high[17:10] : phase_high[17:10];
  assign cosine_address = quadrant[0] ? phase_high[17:10] : ~phase_high[17:10];

  // Angle register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_valid <= 1'b0;
    end else begin
      angle_valid <= slot_active;
    end
  end

  clock_gate u_angle_gate (
    .clk       (clk),
    .enable    (slot_active),
    .test_mode (test_mode),
    .gclk      (angle_clk)
  );

  always_ff @(posedge angle_clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_carrier        <= '0;
      angle_first          <= 1'b0;
      angle_phase          <= '0;
      angle_slot           <= '0;
      angle_xi             <= '0;
      angle_xq             <= '0;
      angle_high           <= '0;
      angle_step           <= '0;
      angle_carry          <= 1'b0;
      angle_quadrant       <= '0;
      angle_sine_address   <= '0;
      angle_cosine_address <= '0;
    end else begin
      angle_carrier        <= slot_carrier;
      angle_first          <= slot_first;
      angle_phase          <= smp_phase;
      angle_slot           <= smp_slot;
      angle_xi             <= smp_i;
      angle_xq             <= smp_q;
      angle_high           <= phase_high;
      angle_step           <= frequency_selected[31:12];
      angle_carry          <= phase_low_next[12];
      angle_quadrant       <= quadrant;
      angle_sine_address   <= sine_address;
      angle_cosine_address <= cosine_address;
    end
  end

  // Quarter-wave table
  // I is xi c + xq s and Q is xq c - xi s.
  assign sine_magnitude   = quarter_sine(angle_sine_address);
  assign cosine_magnitude = quarter_sine(angle_cosine_address);
  assign sine_negative    = angle_quadrant[1];
  assign cosine_negative  = angle_quadrant[1] ^ angle_quadrant[0];

  assign term_sample[0][0]    = angle_xi;
  assign term_sample[0][1]    = angle_xq;
  assign term_sample[1][0]    = angle_xq;
  assign term_sample[1][1]    = angle_xi;
  assign term_magnitude[0][0] = cosine_magnitude;
  assign term_magnitude[0][1] = sine_magnitude;
  assign term_magnitude[1][0] = cosine_magnitude;
  assign term_magnitude[1][1] = sine_magnitude;
  assign term_negative[0][0]  = cosine_negative;
  assign term_negative[0][1]  = sine_negative;
  assign term_negative[1][0]  = cosine_negative;
  assign term_negative[1][1]  = !sine_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= angle_valid;
    end
  end

  // Each sum has its own copy of the multiplier inputs behind its own clock
  // gate, which halves the fanout of an input bit. The separate gates also
  // keep synthesis from merging the copies.
  for (genvar part = 0; part < 2; part++) begin : g_table
    logic [1:0][15:0] sample;
    logic [1:0][14:0] magnitude;
    logic [1:0]       negative;

    clock_gate u_table_gate (
      .clk       (clk),
      .enable    (angle_valid),
      .test_mode (test_mode),
      .gclk      (table_clk[part])
    );

    always_ff @(posedge table_clk[part] or negedge rst_n) begin
      if (!rst_n) begin
        sample    <= '0;
        magnitude <= '0;
        negative  <= '0;
      end else begin
        sample    <= term_sample[part];
        magnitude <= term_magnitude[part];
        negative  <= term_negative[part];
      end
    end

    assign table_sample[part]    = sample;
    assign table_magnitude[part] = magnitude;
    assign table_negative[part]  = negative;
  end

  always_ff @(posedge table_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      table_carrier <= '0;
      table_first   <= 1'b0;
      table_phase   <= '0;
      table_slot    <= '0;
    end else begin
      table_carrier <= angle_carrier;
      table_first   <= angle_first;
      table_phase   <= angle_phase;
      table_slot    <= angle_slot;
    end
  end

  // Half products, the sample times bits 14:8 and 7:0 of the magnitude
  // A half product of a negative term is stored inverted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= table_valid;
    end
  end

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (table_valid),
    .test_mode (test_mode),
    .gclk      (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_carrier  <= '0;
      product_first    <= 1'b0;
      product_phase    <= '0;
      product_slot     <= '0;
      product_high     <= '0;
      product_low      <= '0;
      product_negative <= '0;
    end else begin
      product_carrier  <= table_carrier;
      product_first    <= table_first;
      product_phase    <= table_phase;
      product_slot     <= table_slot;
      product_negative <= table_negative;
      for (int part = 0; part < 2; part++) begin
        for (int term = 0; term < 2; term++) begin
          product_high[part][term] <= {23{table_negative[part][term]}}
                                    ^ 23'(signed'(table_sample[part][term]) * signed'({1'b0, table_magnitude[part][term][14:8]}));
          product_low[part][term]  <= {24{table_negative[part][term]}}
                                    ^ 24'(signed'(table_sample[part][term]) * signed'({1'b0, table_magnitude[part][term][7:0]}));
        end
      end
    end
  end

  // Sums, low 15 bits added and high 17 bits reduced to two words
  // An inverted pair of half products is completed by adding 257, which is
  // 255 for the low byte of the shifted high half and 1 for each half. This
  // goes in with the rounding constant 2^14.
  for (genvar part = 0; part < 2; part++) begin : g_sum
    assign operand[part][0] = 32'(signed'(product_high[part][0])) << 8;
    assign operand[part][1] = 32'(signed'(product_low[part][0]));
    assign operand[part][2] = 32'(signed'(product_high[part][1])) << 8;
    assign operand[part][3] = 32'(signed'(product_low[part][1]));
    assign rounding[part]   = 15'd16384 + (product_negative[part][0] ? 15'd257 : 15'd0)
                            + (product_negative[part][1] ? 15'd257 : 15'd0);

    assign low_total[part] = {3'd0, operand[part][0][14:0]} + {3'd0, operand[part][1][14:0]}
                           + {3'd0, operand[part][2][14:0]} + {3'd0, operand[part][3][14:0]}
                           + {3'd0, rounding[part]};
    assign high_first[part]  = carry_save(operand[part][0][31:15], operand[part][1][31:15], operand[part][2][31:15]);
    assign high_second[part] = carry_save(high_first[part][16:0], high_first[part][33:17], operand[part][3][31:15]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= product_valid;
    end
  end

  clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (product_valid),
    .test_mode (test_mode),
    .gclk      (partial_clk)
  );

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_carrier <= '0;
      partial_first   <= 1'b0;
      partial_phase   <= '0;
      partial_slot    <= '0;
      partial_sum     <= '0;
      partial_carry   <= '0;
      partial_low     <= '0;
    end else begin
      partial_carrier <= product_carrier;
      partial_first   <= product_first;
      partial_phase   <= product_phase;
      partial_slot    <= product_slot;
      for (int part = 0; part < 2; part++) begin
        partial_sum[part]   <= high_second[part][16:0];
        partial_carry[part] <= high_second[part][33:17];
        partial_low[part]   <= low_total[part][17:15];
      end
    end
  end

  // Outputs, bits 31:15 of the sums
  for (genvar part = 0; part < 2; part++) begin : g_output
    assign output_sum[part] = partial_sum[part] + partial_carry[part] + {14'd0, partial_low[part]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid <= 1'b0;
    end else begin
      mix_valid <= partial_valid;
    end
  end

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (partial_valid),
    .test_mode (test_mode),
    .gclk      (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_carrier <= '0;
      mix_first   <= 1'b0;
      mix_phase   <= '0;
      mix_slot    <= '0;
      mix_i       <= '0;
      mix_q       <= '0;
    end else begin
      mix_carrier <= partial_carrier;
      mix_first   <= partial_first;
      mix_phase   <= partial_phase;
      mix_slot    <= partial_slot;
      mix_i       <= 18'(signed'(output_sum[0]));
      mix_q       <= 18'(signed'(output_sum[1]));
    end
  end

  // The sample must stay in place while its carriers are mixed.
  // Checked at the falling edge, by which a reset applied from a random
  // start has reached rst_n, so the state is never judged before it.
  // verilator lint_off SYNCASYNCNET
  always @(negedge clk) begin
    if (rst_n) begin
      assert (!(smp_valid & (slot_carrier != 3'd0)));
    end
  end

endmodule
