// Cosine on the 256-point phase grid, scaled by 16384 and rounded.
module tap_cosine_table (
    input  wire [7:0]  phase,
    output wire [15:0] value
);

    // QUARTER-WAVE FOLD
    wire [6:0] index;
    wire       negative;

    assign index    = phase[6] ? (7'd64 - {1'b0, phase[5:0]}) : {1'b0, phase[5:0]};
    assign negative = phase[7] ^ phase[6];

    // TABLE
    reg [14:0] magnitude;

    always @(*) begin
        case (index)
            7'd0: magnitude = 15'd16384;
            7'd1: magnitude = 15'd16379;
            7'd2: magnitude = 15'd16364;
            7'd3: magnitude = 15'd16340;
            7'd4: magnitude = 15'd16305;
            7'd5: magnitude = 15'd16261;
            7'd6: magnitude = 15'd16207;
            7'd7: magnitude = 15'd16143;
            7'd8: magnitude = 15'd16069;
            7'd9: magnitude = 15'd15986;
            7'd10: magnitude = 15'd15893;
            7'd11: magnitude = 15'd15791;
            7'd12: magnitude = 15'd15679;
            7'd13: magnitude = 15'd15557;
            7'd14: magnitude = 15'd15426;
            7'd15: magnitude = 15'd15286;
            7'd16: magnitude = 15'd15137;
            7'd17: magnitude = 15'd14978;
            7'd18: magnitude = 15'd14811;
            7'd19: magnitude = 15'd14635;
            7'd20: magnitude = 15'd14449;
            7'd21: magnitude = 15'd14256;
            7'd22: magnitude = 15'd14053;
            7'd23: magnitude = 15'd13842;
            7'd24: magnitude = 15'd13623;
            7'd25: magnitude = 15'd13395;
            7'd26: magnitude = 15'd13160;
            7'd27: magnitude = 15'd12916;
            7'd28: magnitude = 15'd12665;
            7'd29: magnitude = 15'd12406;
            7'd30: magnitude = 15'd12140;
            7'd31: magnitude = 15'd11866;
            7'd32: magnitude = 15'd11585;
            7'd33: magnitude = 15'd11297;
            7'd34: magnitude = 15'd11003;
            7'd35: magnitude = 15'd10702;
            7'd36: magnitude = 15'd10394;
            7'd37: magnitude = 15'd10080;
            7'd38: magnitude = 15'd9760;
            7'd39: magnitude = 15'd9434;
            7'd40: magnitude = 15'd9102;
            7'd41: magnitude = 15'd8765;
            7'd42: magnitude = 15'd8423;
            7'd43: magnitude = 15'd8076;
            7'd44: magnitude = 15'd7723;
            7'd45: magnitude = 15'd7366;
            7'd46: magnitude = 15'd7005;
            7'd47: magnitude = 15'd6639;
            7'd48: magnitude = 15'd6270;
            7'd49: magnitude = 15'd5897;
            7'd50: magnitude = 15'd5520;
            7'd51: magnitude = 15'd5139;
            7'd52: magnitude = 15'd4756;
            7'd53: magnitude = 15'd4370;
            7'd54: magnitude = 15'd3981;
            7'd55: magnitude = 15'd3590;
            7'd56: magnitude = 15'd3196;
            7'd57: magnitude = 15'd2801;
            7'd58: magnitude = 15'd2404;
            7'd59: magnitude = 15'd2006;
            7'd60: magnitude = 15'd1606;
            7'd61: magnitude = 15'd1205;
            7'd62: magnitude = 15'd804;
            7'd63: magnitude = 15'd402;
            7'd64: magnitude = 15'd0;
            default: magnitude = 15'd0;
        endcase
    end

    assign value = negative ? (16'd0 - {1'b0, magnitude}) : {1'b0, magnitude};

endmodule
