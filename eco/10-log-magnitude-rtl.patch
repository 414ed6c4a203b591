--- a/rtl/lane/bbfb_log_magnitude.sv
+++ b/rtl/lane/bbfb_log_magnitude.sv
@@ -13,6 +13,8 @@
   logic [15:0] magnitude;
   logic [3:0]  exponent;
   logic [15:0] normalized;
+  logic [7:0]  fraction;
+  logic [8:0]  corrected;
   logic [11:0] log_next;
 
   // absolute values (L4); |-32768| is 16'h8000 unsigned
@@ -48,9 +50,274 @@
   end
 
   assign normalized = magnitude << (4'd15 - exponent);
-  assign log_next = {exponent, 8'(normalized >> 7)};
+  assign fraction = 8'(normalized >> 7);
 
-  // Q4.8 log (L7); the capture byte needs no clamp because the exponent is below 16
+  // f + c(f) for the fraction f, with c(f) from correction_table() of the reference model
+  always_comb begin
+    case (fraction)
+      8'd0: corrected = 9'd0;
+      8'd1: corrected = 9'd2;
+      8'd2: corrected = 9'd3;
+      8'd3: corrected = 9'd5;
+      8'd4: corrected = 9'd6;
+      8'd5: corrected = 9'd7;
+      8'd6: corrected = 9'd9;
+      8'd7: corrected = 9'd10;
+      8'd8: corrected = 9'd12;
+      8'd9: corrected = 9'd13;
+      8'd10: corrected = 9'd14;
+      8'd11: corrected = 9'd16;
+      8'd12: corrected = 9'd17;
+      8'd13: corrected = 9'd19;
+      8'd14: corrected = 9'd20;
+      8'd15: corrected = 9'd21;
+      8'd16: corrected = 9'd23;
+      8'd17: corrected = 9'd24;
+      8'd18: corrected = 9'd25;
+      8'd19: corrected = 9'd27;
+      8'd20: corrected = 9'd28;
+      8'd21: corrected = 9'd29;
+      8'd22: corrected = 9'd31;
+      8'd23: corrected = 9'd32;
+      8'd24: corrected = 9'd33;
+      8'd25: corrected = 9'd35;
+      8'd26: corrected = 9'd36;
+      8'd27: corrected = 9'd37;
+      8'd28: corrected = 9'd39;
+      8'd29: corrected = 9'd40;
+      8'd30: corrected = 9'd41;
+      8'd31: corrected = 9'd42;
+      8'd32: corrected = 9'd44;
+      8'd33: corrected = 9'd45;
+      8'd34: corrected = 9'd46;
+      8'd35: corrected = 9'd48;
+      8'd36: corrected = 9'd49;
+      8'd37: corrected = 9'd50;
+      8'd38: corrected = 9'd51;
+      8'd39: corrected = 9'd53;
+      8'd40: corrected = 9'd54;
+      8'd41: corrected = 9'd55;
+      8'd42: corrected = 9'd56;
+      8'd43: corrected = 9'd58;
+      8'd44: corrected = 9'd59;
+      8'd45: corrected = 9'd60;
+      8'd46: corrected = 9'd61;
+      8'd47: corrected = 9'd63;
+      8'd48: corrected = 9'd63;
+      8'd49: corrected = 9'd65;
+      8'd50: corrected = 9'd66;
+      8'd51: corrected = 9'd67;
+      8'd52: corrected = 9'd69;
+      8'd53: corrected = 9'd70;
+      8'd54: corrected = 9'd71;
+      8'd55: corrected = 9'd72;
+      8'd56: corrected = 9'd73;
+      8'd57: corrected = 9'd75;
+      8'd58: corrected = 9'd76;
+      8'd59: corrected = 9'd77;
+      8'd60: corrected = 9'd79;
+      8'd61: corrected = 9'd79;
+      8'd62: corrected = 9'd80;
+      8'd63: corrected = 9'd81;
+      8'd64: corrected = 9'd83;
+      8'd65: corrected = 9'd84;
+      8'd66: corrected = 9'd85;
+      8'd67: corrected = 9'd86;
+      8'd68: corrected = 9'd87;
+      8'd69: corrected = 9'd88;
+      8'd70: corrected = 9'd90;
+      8'd71: corrected = 9'd91;
+      8'd72: corrected = 9'd92;
+      8'd73: corrected = 9'd93;
+      8'd74: corrected = 9'd94;
+      8'd75: corrected = 9'd95;
+      8'd76: corrected = 9'd96;
+      8'd77: corrected = 9'd97;
+      8'd78: corrected = 9'd99;
+      8'd79: corrected = 9'd100;
+      8'd80: corrected = 9'd101;
+      8'd81: corrected = 9'd102;
+      8'd82: corrected = 9'd103;
+      8'd83: corrected = 9'd104;
+      8'd84: corrected = 9'd105;
+      8'd85: corrected = 9'd107;
+      8'd86: corrected = 9'd107;
+      8'd87: corrected = 9'd108;
+      8'd88: corrected = 9'd109;
+      8'd89: corrected = 9'd111;
+      8'd90: corrected = 9'd111;
+      8'd91: corrected = 9'd112;
+      8'd92: corrected = 9'd114;
+      8'd93: corrected = 9'd114;
+      8'd94: corrected = 9'd116;
+      8'd95: corrected = 9'd117;
+      8'd96: corrected = 9'd118;
+      8'd97: corrected = 9'd119;
+      8'd98: corrected = 9'd120;
+      8'd99: corrected = 9'd121;
+      8'd100: corrected = 9'd122;
+      8'd101: corrected = 9'd123;
+      8'd102: corrected = 9'd124;
+      8'd103: corrected = 9'd125;
+      8'd104: corrected = 9'd126;
+      8'd105: corrected = 9'd127;
+      8'd106: corrected = 9'd129;
+      8'd107: corrected = 9'd130;
+      8'd108: corrected = 9'd130;
+      8'd109: corrected = 9'd132;
+      8'd110: corrected = 9'd132;
+      8'd111: corrected = 9'd133;
+      8'd112: corrected = 9'd134;
+      8'd113: corrected = 9'd135;
+      8'd114: corrected = 9'd137;
+      8'd115: corrected = 9'd137;
+      8'd116: corrected = 9'd138;
+      8'd117: corrected = 9'd139;
+      8'd118: corrected = 9'd140;
+      8'd119: corrected = 9'd141;
+      8'd120: corrected = 9'd143;
+      8'd121: corrected = 9'd143;
+      8'd122: corrected = 9'd144;
+      8'd123: corrected = 9'd145;
+      8'd124: corrected = 9'd146;
+      8'd125: corrected = 9'd147;
+      8'd126: corrected = 9'd148;
+      8'd127: corrected = 9'd149;
+      8'd128: corrected = 9'd150;
+      8'd129: corrected = 9'd151;
+      8'd130: corrected = 9'd152;
+      8'd131: corrected = 9'd153;
+      8'd132: corrected = 9'd154;
+      8'd133: corrected = 9'd155;
+      8'd134: corrected = 9'd156;
+      8'd135: corrected = 9'd157;
+      8'd136: corrected = 9'd158;
+      8'd137: corrected = 9'd159;
+      8'd138: corrected = 9'd159;
+      8'd139: corrected = 9'd160;
+      8'd140: corrected = 9'd161;
+      8'd141: corrected = 9'd162;
+      8'd142: corrected = 9'd163;
+      8'd143: corrected = 9'd164;
+      8'd144: corrected = 9'd165;
+      8'd145: corrected = 9'd166;
+      8'd146: corrected = 9'd167;
+      8'd147: corrected = 9'd168;
+      8'd148: corrected = 9'd169;
+      8'd149: corrected = 9'd170;
+      8'd150: corrected = 9'd171;
+      8'd151: corrected = 9'd171;
+      8'd152: corrected = 9'd172;
+      8'd153: corrected = 9'd173;
+      8'd154: corrected = 9'd174;
+      8'd155: corrected = 9'd175;
+      8'd156: corrected = 9'd176;
+      8'd157: corrected = 9'd177;
+      8'd158: corrected = 9'd178;
+      8'd159: corrected = 9'd179;
+      8'd160: corrected = 9'd180;
+      8'd161: corrected = 9'd180;
+      8'd162: corrected = 9'd181;
+      8'd163: corrected = 9'd182;
+      8'd164: corrected = 9'd183;
+      8'd165: corrected = 9'd184;
+      8'd166: corrected = 9'd185;
+      8'd167: corrected = 9'd186;
+      8'd168: corrected = 9'd187;
+      8'd169: corrected = 9'd187;
+      8'd170: corrected = 9'd188;
+      8'd171: corrected = 9'd189;
+      8'd172: corrected = 9'd190;
+      8'd173: corrected = 9'd191;
+      8'd174: corrected = 9'd192;
+      8'd175: corrected = 9'd193;
+      8'd176: corrected = 9'd194;
+      8'd177: corrected = 9'd194;
+      8'd178: corrected = 9'd195;
+      8'd179: corrected = 9'd195;
+      8'd180: corrected = 9'd197;
+      8'd181: corrected = 9'd197;
+      8'd182: corrected = 9'd199;
+      8'd183: corrected = 9'd199;
+      8'd184: corrected = 9'd200;
+      8'd185: corrected = 9'd201;
+      8'd186: corrected = 9'd202;
+      8'd187: corrected = 9'd203;
+      8'd188: corrected = 9'd204;
+      8'd189: corrected = 9'd204;
+      8'd190: corrected = 9'd205;
+      8'd191: corrected = 9'd206;
+      8'd192: corrected = 9'd207;
+      8'd193: corrected = 9'd208;
+      8'd194: corrected = 9'd209;
+      8'd195: corrected = 9'd209;
+      8'd196: corrected = 9'd210;
+      8'd197: corrected = 9'd211;
+      8'd198: corrected = 9'd212;
+      8'd199: corrected = 9'd213;
+      8'd200: corrected = 9'd213;
+      8'd201: corrected = 9'd214;
+      8'd202: corrected = 9'd215;
+      8'd203: corrected = 9'd215;
+      8'd204: corrected = 9'd217;
+      8'd205: corrected = 9'd217;
+      8'd206: corrected = 9'd218;
+      8'd207: corrected = 9'd219;
+      8'd208: corrected = 9'd220;
+      8'd209: corrected = 9'd221;
+      8'd210: corrected = 9'd221;
+      8'd211: corrected = 9'd222;
+      8'd212: corrected = 9'd223;
+      8'd213: corrected = 9'd224;
+      8'd214: corrected = 9'd224;
+      8'd215: corrected = 9'd225;
+      8'd216: corrected = 9'd226;
+      8'd217: corrected = 9'd227;
+      8'd218: corrected = 9'd227;
+      8'd219: corrected = 9'd229;
+      8'd220: corrected = 9'd229;
+      8'd221: corrected = 9'd230;
+      8'd222: corrected = 9'd231;
+      8'd223: corrected = 9'd232;
+      8'd224: corrected = 9'd232;
+      8'd225: corrected = 9'd233;
+      8'd226: corrected = 9'd234;
+      8'd227: corrected = 9'd235;
+      8'd228: corrected = 9'd235;
+      8'd229: corrected = 9'd236;
+      8'd230: corrected = 9'd237;
+      8'd231: corrected = 9'd238;
+      8'd232: corrected = 9'd239;
+      8'd233: corrected = 9'd239;
+      8'd234: corrected = 9'd240;
+      8'd235: corrected = 9'd240;
+      8'd236: corrected = 9'd241;
+      8'd237: corrected = 9'd242;
+      8'd238: corrected = 9'd242;
+      8'd239: corrected = 9'd243;
+      8'd240: corrected = 9'd245;
+      8'd241: corrected = 9'd245;
+      8'd242: corrected = 9'd245;
+      8'd243: corrected = 9'd247;
+      8'd244: corrected = 9'd247;
+      8'd245: corrected = 9'd248;
+      8'd246: corrected = 9'd249;
+      8'd247: corrected = 9'd250;
+      8'd248: corrected = 9'd250;
+      8'd249: corrected = 9'd250;
+      8'd250: corrected = 9'd252;
+      8'd251: corrected = 9'd253;
+      8'd252: corrected = 9'd253;
+      8'd253: corrected = 9'd254;
+      8'd254: corrected = 9'd255;
+      8'd255: corrected = 9'd256;
+    endcase
+  end
+
+  // the table holds the sum, so only its carry reaches the exponent
+  assign log_next = {exponent + 4'(corrected[8]), corrected[7:0]};
+
+  // Q4.8 log (L7); the capture byte needs no clamp because m stays below 4096 for mag up to 45056
   always_ff @(posedge clk) begin
     log_magnitude <= log_next;
   end
