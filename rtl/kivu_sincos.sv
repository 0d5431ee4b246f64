// Steering value (cos, sin) of a 16-bit phase, with 2^14 for one, three cycles after the phase.
// The quarter-wave table gives S = T[i] and C = T[256-i] for phase bits 13:6, and the
// fine angle in bits 5:0 rotates (C, S) by up to one table step.
// The quadrant in bits 15:14 is applied last, as a rotation by a multiple of 90 degrees.
// Rounding to nearest even is symmetric, which makes this equal to the model, where the
// quadrant is folded into S and C before the fine rotation.
module kivu_sincos
  import kivu_pkg::*;
(
  input  logic clk,
  input  logic [15:0] theta,
  output logic [2*STEER_BITS-1:0] steer,
  output logic [STEER_BITS:0] steer_sum
);

  logic [7:0] table_index;
  logic [5:0] fine;
  logic [14:0] table_sine;
  logic [14:0] table_cosine;
  logic [12:0] beta;

  assign table_index = theta[13:6];
  assign fine = theta[5:0];

  // begin generated tables: python3 model/gen_sincos.py
  always_comb begin
    case (table_index)
      8'd0: {table_sine, table_cosine} = {15'd0, 15'd16384};
      8'd1: {table_sine, table_cosine} = {15'd101, 15'd16384};
      8'd2: {table_sine, table_cosine} = {15'd201, 15'd16383};
      8'd3: {table_sine, table_cosine} = {15'd302, 15'd16381};
      8'd4: {table_sine, table_cosine} = {15'd402, 15'd16379};
      8'd5: {table_sine, table_cosine} = {15'd503, 15'd16376};
      8'd6: {table_sine, table_cosine} = {15'd603, 15'd16373};
      8'd7: {table_sine, table_cosine} = {15'd704, 15'd16369};
      8'd8: {table_sine, table_cosine} = {15'd804, 15'd16364};
      8'd9: {table_sine, table_cosine} = {15'd904, 15'd16359};
      8'd10: {table_sine, table_cosine} = {15'd1005, 15'd16353};
      8'd11: {table_sine, table_cosine} = {15'd1105, 15'd16347};
      8'd12: {table_sine, table_cosine} = {15'd1205, 15'd16340};
      8'd13: {table_sine, table_cosine} = {15'd1306, 15'd16332};
      8'd14: {table_sine, table_cosine} = {15'd1406, 15'd16324};
      8'd15: {table_sine, table_cosine} = {15'd1506, 15'd16315};
      8'd16: {table_sine, table_cosine} = {15'd1606, 15'd16305};
      8'd17: {table_sine, table_cosine} = {15'd1706, 15'd16295};
      8'd18: {table_sine, table_cosine} = {15'd1806, 15'd16284};
      8'd19: {table_sine, table_cosine} = {15'd1906, 15'd16273};
      8'd20: {table_sine, table_cosine} = {15'd2006, 15'd16261};
      8'd21: {table_sine, table_cosine} = {15'd2105, 15'd16248};
      8'd22: {table_sine, table_cosine} = {15'd2205, 15'd16235};
      8'd23: {table_sine, table_cosine} = {15'd2305, 15'd16221};
      8'd24: {table_sine, table_cosine} = {15'd2404, 15'd16207};
      8'd25: {table_sine, table_cosine} = {15'd2503, 15'd16192};
      8'd26: {table_sine, table_cosine} = {15'd2603, 15'd16176};
      8'd27: {table_sine, table_cosine} = {15'd2702, 15'd16160};
      8'd28: {table_sine, table_cosine} = {15'd2801, 15'd16143};
      8'd29: {table_sine, table_cosine} = {15'd2900, 15'd16125};
      8'd30: {table_sine, table_cosine} = {15'd2999, 15'd16107};
      8'd31: {table_sine, table_cosine} = {15'd3098, 15'd16088};
      8'd32: {table_sine, table_cosine} = {15'd3196, 15'd16069};
      8'd33: {table_sine, table_cosine} = {15'd3295, 15'd16049};
      8'd34: {table_sine, table_cosine} = {15'd3393, 15'd16029};
      8'd35: {table_sine, table_cosine} = {15'd3492, 15'd16008};
      8'd36: {table_sine, table_cosine} = {15'd3590, 15'd15986};
      8'd37: {table_sine, table_cosine} = {15'd3688, 15'd15964};
      8'd38: {table_sine, table_cosine} = {15'd3786, 15'd15941};
      8'd39: {table_sine, table_cosine} = {15'd3883, 15'd15917};
      8'd40: {table_sine, table_cosine} = {15'd3981, 15'd15893};
      8'd41: {table_sine, table_cosine} = {15'd4078, 15'd15868};
      8'd42: {table_sine, table_cosine} = {15'd4176, 15'd15843};
      8'd43: {table_sine, table_cosine} = {15'd4273, 15'd15817};
      8'd44: {table_sine, table_cosine} = {15'd4370, 15'd15791};
      8'd45: {table_sine, table_cosine} = {15'd4467, 15'd15763};
      8'd46: {table_sine, table_cosine} = {15'd4563, 15'd15736};
      8'd47: {table_sine, table_cosine} = {15'd4660, 15'd15707};
      8'd48: {table_sine, table_cosine} = {15'd4756, 15'd15679};
      8'd49: {table_sine, table_cosine} = {15'd4852, 15'd15649};
      8'd50: {table_sine, table_cosine} = {15'd4948, 15'd15619};
      8'd51: {table_sine, table_cosine} = {15'd5044, 15'd15588};
      8'd52: {table_sine, table_cosine} = {15'd5139, 15'd15557};
      8'd53: {table_sine, table_cosine} = {15'd5235, 15'd15525};
      8'd54: {table_sine, table_cosine} = {15'd5330, 15'd15493};
      8'd55: {table_sine, table_cosine} = {15'd5425, 15'd15460};
      8'd56: {table_sine, table_cosine} = {15'd5520, 15'd15426};
      8'd57: {table_sine, table_cosine} = {15'd5614, 15'd15392};
      8'd58: {table_sine, table_cosine} = {15'd5708, 15'd15357};
      8'd59: {table_sine, table_cosine} = {15'd5803, 15'd15322};
      8'd60: {table_sine, table_cosine} = {15'd5897, 15'd15286};
      8'd61: {table_sine, table_cosine} = {15'd5990, 15'd15250};
      8'd62: {table_sine, table_cosine} = {15'd6084, 15'd15213};
      8'd63: {table_sine, table_cosine} = {15'd6177, 15'd15175};
      8'd64: {table_sine, table_cosine} = {15'd6270, 15'd15137};
      8'd65: {table_sine, table_cosine} = {15'd6363, 15'd15098};
      8'd66: {table_sine, table_cosine} = {15'd6455, 15'd15059};
      8'd67: {table_sine, table_cosine} = {15'd6547, 15'd15019};
      8'd68: {table_sine, table_cosine} = {15'd6639, 15'd14978};
      8'd69: {table_sine, table_cosine} = {15'd6731, 15'd14937};
      8'd70: {table_sine, table_cosine} = {15'd6823, 15'd14896};
      8'd71: {table_sine, table_cosine} = {15'd6914, 15'd14854};
      8'd72: {table_sine, table_cosine} = {15'd7005, 15'd14811};
      8'd73: {table_sine, table_cosine} = {15'd7096, 15'd14768};
      8'd74: {table_sine, table_cosine} = {15'd7186, 15'd14724};
      8'd75: {table_sine, table_cosine} = {15'd7276, 15'd14680};
      8'd76: {table_sine, table_cosine} = {15'd7366, 15'd14635};
      8'd77: {table_sine, table_cosine} = {15'd7456, 15'd14589};
      8'd78: {table_sine, table_cosine} = {15'd7545, 15'd14543};
      8'd79: {table_sine, table_cosine} = {15'd7635, 15'd14497};
      8'd80: {table_sine, table_cosine} = {15'd7723, 15'd14449};
      8'd81: {table_sine, table_cosine} = {15'd7812, 15'd14402};
      8'd82: {table_sine, table_cosine} = {15'd7900, 15'd14354};
      8'd83: {table_sine, table_cosine} = {15'd7988, 15'd14305};
      8'd84: {table_sine, table_cosine} = {15'd8076, 15'd14256};
      8'd85: {table_sine, table_cosine} = {15'd8163, 15'd14206};
      8'd86: {table_sine, table_cosine} = {15'd8250, 15'd14155};
      8'd87: {table_sine, table_cosine} = {15'd8337, 15'd14104};
      8'd88: {table_sine, table_cosine} = {15'd8423, 15'd14053};
      8'd89: {table_sine, table_cosine} = {15'd8509, 15'd14001};
      8'd90: {table_sine, table_cosine} = {15'd8595, 15'd13949};
      8'd91: {table_sine, table_cosine} = {15'd8680, 15'd13896};
      8'd92: {table_sine, table_cosine} = {15'd8765, 15'd13842};
      8'd93: {table_sine, table_cosine} = {15'd8850, 15'd13788};
      8'd94: {table_sine, table_cosine} = {15'd8935, 15'd13733};
      8'd95: {table_sine, table_cosine} = {15'd9019, 15'd13678};
      8'd96: {table_sine, table_cosine} = {15'd9102, 15'd13623};
      8'd97: {table_sine, table_cosine} = {15'd9186, 15'd13567};
      8'd98: {table_sine, table_cosine} = {15'd9269, 15'd13510};
      8'd99: {table_sine, table_cosine} = {15'd9352, 15'd13453};
      8'd100: {table_sine, table_cosine} = {15'd9434, 15'd13395};
      8'd101: {table_sine, table_cosine} = {15'd9516, 15'd13337};
      8'd102: {table_sine, table_cosine} = {15'd9598, 15'd13279};
      8'd103: {table_sine, table_cosine} = {15'd9679, 15'd13219};
      8'd104: {table_sine, table_cosine} = {15'd9760, 15'd13160};
      8'd105: {table_sine, table_cosine} = {15'd9841, 15'd13100};
      8'd106: {table_sine, table_cosine} = {15'd9921, 15'd13039};
      8'd107: {table_sine, table_cosine} = {15'd10001, 15'd12978};
      8'd108: {table_sine, table_cosine} = {15'd10080, 15'd12916};
      8'd109: {table_sine, table_cosine} = {15'd10159, 15'd12854};
      8'd110: {table_sine, table_cosine} = {15'd10238, 15'd12792};
      8'd111: {table_sine, table_cosine} = {15'd10316, 15'd12729};
      8'd112: {table_sine, table_cosine} = {15'd10394, 15'd12665};
      8'd113: {table_sine, table_cosine} = {15'd10471, 15'd12601};
      8'd114: {table_sine, table_cosine} = {15'd10549, 15'd12537};
      8'd115: {table_sine, table_cosine} = {15'd10625, 15'd12472};
      8'd116: {table_sine, table_cosine} = {15'd10702, 15'd12406};
      8'd117: {table_sine, table_cosine} = {15'd10778, 15'd12340};
      8'd118: {table_sine, table_cosine} = {15'd10853, 15'd12274};
      8'd119: {table_sine, table_cosine} = {15'd10928, 15'd12207};
      8'd120: {table_sine, table_cosine} = {15'd11003, 15'd12140};
      8'd121: {table_sine, table_cosine} = {15'd11077, 15'd12072};
      8'd122: {table_sine, table_cosine} = {15'd11151, 15'd12004};
      8'd123: {table_sine, table_cosine} = {15'd11224, 15'd11935};
      8'd124: {table_sine, table_cosine} = {15'd11297, 15'd11866};
      8'd125: {table_sine, table_cosine} = {15'd11370, 15'd11797};
      8'd126: {table_sine, table_cosine} = {15'd11442, 15'd11727};
      8'd127: {table_sine, table_cosine} = {15'd11514, 15'd11656};
      8'd128: {table_sine, table_cosine} = {15'd11585, 15'd11585};
      8'd129: {table_sine, table_cosine} = {15'd11656, 15'd11514};
      8'd130: {table_sine, table_cosine} = {15'd11727, 15'd11442};
      8'd131: {table_sine, table_cosine} = {15'd11797, 15'd11370};
      8'd132: {table_sine, table_cosine} = {15'd11866, 15'd11297};
      8'd133: {table_sine, table_cosine} = {15'd11935, 15'd11224};
      8'd134: {table_sine, table_cosine} = {15'd12004, 15'd11151};
      8'd135: {table_sine, table_cosine} = {15'd12072, 15'd11077};
      8'd136: {table_sine, table_cosine} = {15'd12140, 15'd11003};
      8'd137: {table_sine, table_cosine} = {15'd12207, 15'd10928};
      8'd138: {table_sine, table_cosine} = {15'd12274, 15'd10853};
      8'd139: {table_sine, table_cosine} = {15'd12340, 15'd10778};
      8'd140: {table_sine, table_cosine} = {15'd12406, 15'd10702};
      8'd141: {table_sine, table_cosine} = {15'd12472, 15'd10625};
      8'd142: {table_sine, table_cosine} = {15'd12537, 15'd10549};
      8'd143: {table_sine, table_cosine} = {15'd12601, 15'd10471};
      8'd144: {table_sine, table_cosine} = {15'd12665, 15'd10394};
      8'd145: {table_sine, table_cosine} = {15'd12729, 15'd10316};
      8'd146: {table_sine, table_cosine} = {15'd12792, 15'd10238};
      8'd147: {table_sine, table_cosine} = {15'd12854, 15'd10159};
      8'd148: {table_sine, table_cosine} = {15'd12916, 15'd10080};
      8'd149: {table_sine, table_cosine} = {15'd12978, 15'd10001};
      8'd150: {table_sine, table_cosine} = {15'd13039, 15'd9921};
      8'd151: {table_sine, table_cosine} = {15'd13100, 15'd9841};
      8'd152: {table_sine, table_cosine} = {15'd13160, 15'd9760};
      8'd153: {table_sine, table_cosine} = {15'd13219, 15'd9679};
      8'd154: {table_sine, table_cosine} = {15'd13279, 15'd9598};
      8'd155: {table_sine, table_cosine} = {15'd13337, 15'd9516};
      8'd156: {table_sine, table_cosine} = {15'd13395, 15'd9434};
      8'd157: {table_sine, table_cosine} = {15'd13453, 15'd9352};
      8'd158: {table_sine, table_cosine} = {15'd13510, 15'd9269};
      8'd159: {table_sine, table_cosine} = {15'd13567, 15'd9186};
      8'd160: {table_sine, table_cosine} = {15'd13623, 15'd9102};
      8'd161: {table_sine, table_cosine} = {15'd13678, 15'd9019};
      8'd162: {table_sine, table_cosine} = {15'd13733, 15'd8935};
      8'd163: {table_sine, table_cosine} = {15'd13788, 15'd8850};
      8'd164: {table_sine, table_cosine} = {15'd13842, 15'd8765};
      8'd165: {table_sine, table_cosine} = {15'd13896, 15'd8680};
      8'd166: {table_sine, table_cosine} = {15'd13949, 15'd8595};
      8'd167: {table_sine, table_cosine} = {15'd14001, 15'd8509};
      8'd168: {table_sine, table_cosine} = {15'd14053, 15'd8423};
      8'd169: {table_sine, table_cosine} = {15'd14104, 15'd8337};
      8'd170: {table_sine, table_cosine} = {15'd14155, 15'd8250};
      8'd171: {table_sine, table_cosine} = {15'd14206, 15'd8163};
      8'd172: {table_sine, table_cosine} = {15'd14256, 15'd8076};
      8'd173: {table_sine, table_cosine} = {15'd14305, 15'd7988};
      8'd174: {table_sine, table_cosine} = {15'd14354, 15'd7900};
      8'd175: {table_sine, table_cosine} = {15'd14402, 15'd7812};
      8'd176: {table_sine, table_cosine} = {15'd14449, 15'd7723};
      8'd177: {table_sine, table_cosine} = {15'd14497, 15'd7635};
      8'd178: {table_sine, table_cosine} = {15'd14543, 15'd7545};
      8'd179: {table_sine, table_cosine} = {15'd14589, 15'd7456};
      8'd180: {table_sine, table_cosine} = {15'd14635, 15'd7366};
      8'd181: {table_sine, table_cosine} = {15'd14680, 15'd7276};
      8'd182: {table_sine, table_cosine} = {15'd14724, 15'd7186};
      8'd183: {table_sine, table_cosine} = {15'd14768, 15'd7096};
      8'd184: {table_sine, table_cosine} = {15'd14811, 15'd7005};
      8'd185: {table_sine, table_cosine} = {15'd14854, 15'd6914};
      8'd186: {table_sine, table_cosine} = {15'd14896, 15'd6823};
      8'd187: {table_sine, table_cosine} = {15'd14937, 15'd6731};
      8'd188: {table_sine, table_cosine} = {15'd14978, 15'd6639};
      8'd189: {table_sine, table_cosine} = {15'd15019, 15'd6547};
      8'd190: {table_sine, table_cosine} = {15'd15059, 15'd6455};
      8'd191: {table_sine, table_cosine} = {15'd15098, 15'd6363};
      8'd192: {table_sine, table_cosine} = {15'd15137, 15'd6270};
      8'd193: {table_sine, table_cosine} = {15'd15175, 15'd6177};
      8'd194: {table_sine, table_cosine} = {15'd15213, 15'd6084};
      8'd195: {table_sine, table_cosine} = {15'd15250, 15'd5990};
      8'd196: {table_sine, table_cosine} = {15'd15286, 15'd5897};
      8'd197: {table_sine, table_cosine} = {15'd15322, 15'd5803};
      8'd198: {table_sine, table_cosine} = {15'd15357, 15'd5708};
      8'd199: {table_sine, table_cosine} = {15'd15392, 15'd5614};
      8'd200: {table_sine, table_cosine} = {15'd15426, 15'd5520};
      8'd201: {table_sine, table_cosine} = {15'd15460, 15'd5425};
      8'd202: {table_sine, table_cosine} = {15'd15493, 15'd5330};
      8'd203: {table_sine, table_cosine} = {15'd15525, 15'd5235};
      8'd204: {table_sine, table_cosine} = {15'd15557, 15'd5139};
      8'd205: {table_sine, table_cosine} = {15'd15588, 15'd5044};
      8'd206: {table_sine, table_cosine} = {15'd15619, 15'd4948};
      8'd207: {table_sine, table_cosine} = {15'd15649, 15'd4852};
      8'd208: {table_sine, table_cosine} = {15'd15679, 15'd4756};
      8'd209: {table_sine, table_cosine} = {15'd15707, 15'd4660};
      8'd210: {table_sine, table_cosine} = {15'd15736, 15'd4563};
      8'd211: {table_sine, table_cosine} = {15'd15763, 15'd4467};
      8'd212: {table_sine, table_cosine} = {15'd15791, 15'd4370};
      8'd213: {table_sine, table_cosine} = {15'd15817, 15'd4273};
      8'd214: {table_sine, table_cosine} = {15'd15843, 15'd4176};
      8'd215: {table_sine, table_cosine} = {15'd15868, 15'd4078};
      8'd216: {table_sine, table_cosine} = {15'd15893, 15'd3981};
      8'd217: {table_sine, table_cosine} = {15'd15917, 15'd3883};
      8'd218: {table_sine, table_cosine} = {15'd15941, 15'd3786};
      8'd219: {table_sine, table_cosine} = {15'd15964, 15'd3688};
      8'd220: {table_sine, table_cosine} = {15'd15986, 15'd3590};
      8'd221: {table_sine, table_cosine} = {15'd16008, 15'd3492};
      8'd222: {table_sine, table_cosine} = {15'd16029, 15'd3393};
      8'd223: {table_sine, table_cosine} = {15'd16049, 15'd3295};
      8'd224: {table_sine, table_cosine} = {15'd16069, 15'd3196};
      8'd225: {table_sine, table_cosine} = {15'd16088, 15'd3098};
      8'd226: {table_sine, table_cosine} = {15'd16107, 15'd2999};
      8'd227: {table_sine, table_cosine} = {15'd16125, 15'd2900};
      8'd228: {table_sine, table_cosine} = {15'd16143, 15'd2801};
      8'd229: {table_sine, table_cosine} = {15'd16160, 15'd2702};
      8'd230: {table_sine, table_cosine} = {15'd16176, 15'd2603};
      8'd231: {table_sine, table_cosine} = {15'd16192, 15'd2503};
      8'd232: {table_sine, table_cosine} = {15'd16207, 15'd2404};
      8'd233: {table_sine, table_cosine} = {15'd16221, 15'd2305};
      8'd234: {table_sine, table_cosine} = {15'd16235, 15'd2205};
      8'd235: {table_sine, table_cosine} = {15'd16248, 15'd2105};
      8'd236: {table_sine, table_cosine} = {15'd16261, 15'd2006};
      8'd237: {table_sine, table_cosine} = {15'd16273, 15'd1906};
      8'd238: {table_sine, table_cosine} = {15'd16284, 15'd1806};
      8'd239: {table_sine, table_cosine} = {15'd16295, 15'd1706};
      8'd240: {table_sine, table_cosine} = {15'd16305, 15'd1606};
      8'd241: {table_sine, table_cosine} = {15'd16315, 15'd1506};
      8'd242: {table_sine, table_cosine} = {15'd16324, 15'd1406};
      8'd243: {table_sine, table_cosine} = {15'd16332, 15'd1306};
      8'd244: {table_sine, table_cosine} = {15'd16340, 15'd1205};
      8'd245: {table_sine, table_cosine} = {15'd16347, 15'd1105};
      8'd246: {table_sine, table_cosine} = {15'd16353, 15'd1005};
      8'd247: {table_sine, table_cosine} = {15'd16359, 15'd904};
      8'd248: {table_sine, table_cosine} = {15'd16364, 15'd804};
      8'd249: {table_sine, table_cosine} = {15'd16369, 15'd704};
      8'd250: {table_sine, table_cosine} = {15'd16373, 15'd603};
      8'd251: {table_sine, table_cosine} = {15'd16376, 15'd503};
      8'd252: {table_sine, table_cosine} = {15'd16379, 15'd402};
      8'd253: {table_sine, table_cosine} = {15'd16381, 15'd302};
      8'd254: {table_sine, table_cosine} = {15'd16383, 15'd201};
      8'd255: {table_sine, table_cosine} = {15'd16384, 15'd101};
    endcase
  end

  always_comb begin
    case (fine)
      6'd0: beta = 13'd0;
      6'd1: beta = 13'd101;
      6'd2: beta = 13'd201;
      6'd3: beta = 13'd302;
      6'd4: beta = 13'd402;
      6'd5: beta = 13'd503;
      6'd6: beta = 13'd603;
      6'd7: beta = 13'd704;
      6'd8: beta = 13'd804;
      6'd9: beta = 13'd905;
      6'd10: beta = 13'd1005;
      6'd11: beta = 13'd1106;
      6'd12: beta = 13'd1206;
      6'd13: beta = 13'd1307;
      6'd14: beta = 13'd1407;
      6'd15: beta = 13'd1508;
      6'd16: beta = 13'd1608;
      6'd17: beta = 13'd1709;
      6'd18: beta = 13'd1810;
      6'd19: beta = 13'd1910;
      6'd20: beta = 13'd2011;
      6'd21: beta = 13'd2111;
      6'd22: beta = 13'd2212;
      6'd23: beta = 13'd2312;
      6'd24: beta = 13'd2413;
      6'd25: beta = 13'd2513;
      6'd26: beta = 13'd2614;
      6'd27: beta = 13'd2714;
      6'd28: beta = 13'd2815;
      6'd29: beta = 13'd2915;
      6'd30: beta = 13'd3016;
      6'd31: beta = 13'd3116;
      6'd32: beta = 13'd3217;
      6'd33: beta = 13'd3318;
      6'd34: beta = 13'd3418;
      6'd35: beta = 13'd3519;
      6'd36: beta = 13'd3619;
      6'd37: beta = 13'd3720;
      6'd38: beta = 13'd3820;
      6'd39: beta = 13'd3921;
      6'd40: beta = 13'd4021;
      6'd41: beta = 13'd4122;
      6'd42: beta = 13'd4222;
      6'd43: beta = 13'd4323;
      6'd44: beta = 13'd4423;
      6'd45: beta = 13'd4524;
      6'd46: beta = 13'd4624;
      6'd47: beta = 13'd4725;
      6'd48: beta = 13'd4825;
      6'd49: beta = 13'd4926;
      6'd50: beta = 13'd5027;
      6'd51: beta = 13'd5127;
      6'd52: beta = 13'd5228;
      6'd53: beta = 13'd5328;
      6'd54: beta = 13'd5429;
      6'd55: beta = 13'd5529;
      6'd56: beta = 13'd5630;
      6'd57: beta = 13'd5730;
      6'd58: beta = 13'd5831;
      6'd59: beta = 13'd5931;
      6'd60: beta = 13'd6032;
      6'd61: beta = 13'd6132;
      6'd62: beta = 13'd6233;
      6'd63: beta = 13'd6333;
    endcase
  end
  // end generated tables

  // fine step recoding
  // beta is recoded into radix-4 digits here, a cycle ahead of its products, and each
  // product gets its own copy of the digit selects to keep their fan-out low. The
  // rounding constant 2^19 and the +1 of every negative digit form one constant row.
  localparam int DIGITS = 7;
  localparam int ROW_BITS = 28;

  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;
  logic [DIGITS-1:0] digit_negative;
  logic [ROW_BITS-1:0] digit_constant;
  logic [14:0] beta_bits;

  assign beta_bits = {1'b0, beta, 1'b0};

  always_comb begin
    digit_constant = ROW_BITS'(1 << 19);
    for (int k = 0; k < DIGITS; k++) begin
      digit_one[k] = beta_bits[2*k+1] ^ beta_bits[2*k];
      digit_two[k] = (beta_bits[2*k+2] & ~beta_bits[2*k+1] & ~beta_bits[2*k])
                     | (~beta_bits[2*k+2] & beta_bits[2*k+1] & beta_bits[2*k]);
      digit_negative[k] = beta_bits[2*k+2];
      digit_constant = digit_constant + (ROW_BITS'(digit_negative[k]) << (2 * k));
    end
  end

  // table stage
  logic [14:0] sine_s1;
  logic [14:0] cosine_s1;
  logic [1:0] quadrant_s1;
  logic [DIGITS-1:0] sine_one;
  logic [DIGITS-1:0] sine_two;
  logic [DIGITS-1:0] sine_negative;
  logic [DIGITS-1:0] cosine_one;
  logic [DIGITS-1:0] cosine_two;
  logic [DIGITS-1:0] cosine_negative;
  logic [ROW_BITS-1:0] constant_s1;

  always_ff @(posedge clk) begin
    sine_s1 <= table_sine;
    cosine_s1 <= table_cosine;
    quadrant_s1 <= theta[15:14];
    sine_one <= digit_one;
    sine_two <= digit_two;
    sine_negative <= digit_negative;
    cosine_one <= digit_one;
    cosine_two <= digit_two;
    cosine_negative <= digit_negative;
    constant_s1 <= digit_constant;
  end

  // fine rotation products
  // No table entry times a fine step lands exactly halfway (model/gen_sincos.py
  // checks this), so rounding half up equals rounding to nearest even.
  logic [ROW_BITS-1:0] sine_row [DIGITS];
  logic [ROW_BITS-1:0] cosine_row [DIGITS];
  logic [ROW_BITS-1:0] sine_product;
  logic [ROW_BITS-1:0] cosine_product;

  always_comb begin
    sine_product = constant_s1;
    cosine_product = constant_s1;
    for (int k = 0; k < DIGITS; k++) begin
      sine_row[k] = '0;
      if (sine_one[k]) begin
        sine_row[k] = ROW_BITS'(sine_s1);
      end else if (sine_two[k]) begin
        sine_row[k] = ROW_BITS'(sine_s1) << 1;
      end
      cosine_row[k] = '0;
      if (cosine_one[k]) begin
        cosine_row[k] = ROW_BITS'(cosine_s1);
      end else if (cosine_two[k]) begin
        cosine_row[k] = ROW_BITS'(cosine_s1) << 1;
      end
      sine_product = sine_product + ((sine_row[k] ^ {ROW_BITS{sine_negative[k]}}) << (2 * k));
      cosine_product = cosine_product + ((cosine_row[k] ^ {ROW_BITS{cosine_negative[k]}}) << (2 * k));
    end
  end

  logic [7:0] sine_beta;
  logic [7:0] cosine_beta;

  assign sine_beta = sine_product[27:20];
  assign cosine_beta = cosine_product[27:20];

  logic [7:0] sine_beta_s2;
  logic [7:0] cosine_beta_s2;
  logic [14:0] sine_s2;
  logic [14:0] cosine_s2;
  logic [1:0] quadrant_s2;

  always_ff @(posedge clk) begin
    sine_beta_s2 <= sine_beta;
    cosine_beta_s2 <= cosine_beta;
    sine_s2 <= sine_s1;
    cosine_s2 <= cosine_s1;
    quadrant_s2 <= quadrant_s1;
  end

  // rotation and quadrant
  logic signed [STEER_BITS-1:0] sine_step;
  logic signed [STEER_BITS-1:0] cosine_step;
  logic signed [STEER_BITS-1:0] rotated_cos;
  logic signed [STEER_BITS-1:0] rotated_sin;
  logic signed [STEER_BITS-1:0] negated_cos;
  logic signed [STEER_BITS-1:0] negated_sin;

  assign sine_step = STEER_BITS'(sine_beta_s2);
  assign cosine_step = STEER_BITS'(cosine_beta_s2);
  assign rotated_cos = STEER_BITS'(cosine_s2) - sine_step;
  assign rotated_sin = STEER_BITS'(sine_s2) + cosine_step;
  assign negated_cos = sine_step - STEER_BITS'(cosine_s2);
  assign negated_sin = -STEER_BITS'(sine_s2) - cosine_step;

  always_ff @(posedge clk) begin
    case (quadrant_s2)
      2'd0: steer <= {rotated_sin, rotated_cos};
      2'd1: steer <= {rotated_cos, negated_sin};
      2'd2: steer <= {negated_sin, negated_cos};
      default: steer <= {negated_cos, rotated_sin};
    endcase
  end

  // cos + sin for the three-multiply terms
  // The sum is +-(C - sb) +- (S + cb) by quadrant. Each negated operand is inverted
  // here and its +1 goes into one constant, so this is one four-operand add.
  logic negate_cos_part;
  logic negate_sin_part;
  logic [STEER_BITS:0] cos_mask;
  logic [STEER_BITS:0] sin_mask;

  assign negate_cos_part = quadrant_s2[1];
  assign negate_sin_part = quadrant_s2[1] ^ quadrant_s2[0];
  assign cos_mask = {(STEER_BITS+1){negate_cos_part}};
  assign sin_mask = {(STEER_BITS+1){negate_sin_part}};

  always_ff @(posedge clk) begin
    steer_sum <= ((STEER_BITS+1)'(cosine_s2) ^ cos_mask)
                 + ((STEER_BITS+1)'(sine_beta_s2) ^ ~cos_mask)
                 + ((STEER_BITS+1)'(sine_s2) ^ sin_mask)
                 + ((STEER_BITS+1)'(cosine_beta_s2) ^ sin_mask)
                 + (STEER_BITS+1)'({negate_sin_part, 1'b1});
  end

endmodule
