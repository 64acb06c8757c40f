// Logarithm code 8e + f of an unsigned word for the image-rejection estimate.
module tap_log_code (
    input  wire [39:0] value,
    output wire [8:0]  code,
    output wire        zero
);

    integer    i;
    reg [39:0] leading;    // one-hot leading one
    reg        seen;
    reg [5:0]  exponent;
    reg [2:0]  fraction;

    always @(*) begin
        // LEADING ONE
        seen = 1'b0;
        for (i = 39; i >= 0; i = i - 1) begin
            leading[i] = value[i] & ~seen;
            seen       = seen | value[i];
        end

        // INDEX AND THREE BITS BELOW
        exponent = 6'd0;
        fraction = 3'd0;
        for (i = 0; i < 40; i = i + 1) begin
            if (leading[i]) begin
                exponent = exponent | i[5:0];
            end
        end
        for (i = 3; i < 40; i = i + 1) begin
            if (leading[i]) begin
                fraction = fraction | value[i-1 -: 3];
            end
        end
    end

    assign code = {exponent, fraction};
    assign zero = ~seen;

endmodule
