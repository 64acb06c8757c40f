package eelpout_iqc_tb_pkg;

    // REGISTER MAP
    localparam logic [11:0] ADDR_ID           = 12'h000;
    localparam logic [11:0] ADDR_CTRL         = 12'h004;
    localparam logic [11:0] ADDR_STEP         = 12'h008;
    localparam logic [11:0] ADDR_AVG_LEN      = 12'h00C;
    localparam logic [11:0] ADDR_CHAIN_EN     = 12'h010;
    localparam logic [11:0] ADDR_DC_SHIFT     = 12'h014;
    localparam logic [11:0] ADDR_STATUS       = 12'h018;
    localparam logic [11:0] ADDR_COUNT        = 12'h01C;
    localparam logic [11:0] ADDR_MBIST_CTRL   = 12'h020;
    localparam logic [11:0] ADDR_MBIST_STATUS = 12'h024;
    localparam logic [11:0] ADDR_SNAP_CYCLES  = 12'h028;

    localparam logic [31:0] CTRL_ENABLE    = 32'h0000_0001;
    localparam logic [31:0] CTRL_FREEZE    = 32'h0000_0002;
    localparam logic [31:0] CTRL_DC_BYPASS = 32'h0000_0004;
    localparam logic [31:0] CTRL_COMMIT    = 32'h0000_0100;

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;
    localparam logic [1:0] RESP_DECERR = 2'b11;

    localparam int MAX_TAPS   = 5;
    localparam int MAX_FLIGHT = 9;
    localparam int LATENCY    = 8;

    // MEMORY BIST
    // March C- is ten operations a word, one a cycle, over 512 words on each
    // port. Steps 1 and 4 add two and three cycles around the March.
    localparam int MARCH_OPERATIONS   = 10;
    localparam int MARCH_WORDS        = 512;
    localparam int BIST_RUN_CYCLES    = 2 + 2 * MARCH_OPERATIONS * MARCH_WORDS + 3;   // hand-over to mbist_done
    localparam int BIST_GRANT_IDLE    = 2;                                             // start edge to hand-over
    localparam int BIST_GRANT_CAPTURE = 4;
    localparam int BIST_GRANT_PASS    = 2;                                             // end of a pass to hand-over
    localparam int MEMORIES           = 10;

    // Memory of each MBIST_STATUS bit
    function automatic string memory_name(int index);
        case (index)
            0:       return "cap_buf0";
            1:       return "cap_buf1";
            2:       return "cap_buf2";
            3:       return "cap_buf3";
            4:       return "fft_bank0";
            5:       return "fft_bank1";
            6:       return "acc_re";
            7:       return "acc_im";
            8:       return "acc_up";
            9:       return "acc_lo";
            default: return "none";
        endcase
    endfunction

    function automatic string memory_list(logic [MEMORIES-1:0] map);
        string names;
        names = "";
        for (int i = 0; i < MEMORIES; i++)
            if (map[i] === 1'b1)
                names = (names.len() == 0) ? memory_name(i) : {names, ", ", memory_name(i)};
        return (names.len() == 0) ? "none" : names;
    endfunction

    function automatic logic [11:0] irr_address(int chain, int subband);
        return 12'h040 + 12'(16 * chain + 4 * subband);
    endfunction

    function automatic logic [11:0] tap_address(int chain, int tap);
        return 12'h100 + 12'(32 * chain + 4 * tap);
    endfunction

    // ARITHMETIC
    function automatic longint saturate(longint value, int bits);
        longint top;
        top = (longint'(1) <<< (bits - 1)) - 1;
        if (value > top)
            return top;
        if (value < -top - 1)
            return -top - 1;
        return value;
    endfunction

    function automatic longint sext12(logic [11:0] value);
        return longint'(signed'(value));
    endfunction

    function automatic longint sext16(logic [15:0] value);
        return longint'(signed'(value));
    endfunction

    // One rail of the DC estimator: the removed sample, and the estimate after this sample
    function automatic longint remove_dc(longint sample, longint estimate, int shift, bit bypass, output longint next_estimate);
        int k;
        next_estimate = estimate;
        if (bypass)
            return sample;
        k = (shift == 0) ? 1 : shift;
        next_estimate = estimate + (((sample <<< 12) - estimate) >>> k);
        return saturate(sample - (estimate >>> 12), 12);
    endfunction

    // One output sample from the DC-removed history d[n-k], k = 0 to taps-1.
    function automatic logic [23:0] correct(input longint hist_i[MAX_TAPS], input longint hist_q[MAX_TAPS],
                                            input longint tap_i[MAX_TAPS], input longint tap_q[MAX_TAPS], input int taps);
        longint acc_i;
        longint acc_q;
        longint y_i;
        longint y_q;
        int     delay;
        delay = (taps - 1) / 2;
        acc_i = hist_i[delay] <<< 15;
        acc_q = hist_q[delay] <<< 15;
        for (int k = 0; k < taps; k++) begin
            acc_i += tap_i[k] * hist_i[k] + tap_q[k] * hist_q[k];
            acc_q += tap_q[k] * hist_i[k] - tap_i[k] * hist_q[k];
        end
        y_i = saturate((acc_i + (longint'(1) <<< 14)) >>> 15, 12);
        y_q = saturate((acc_q + (longint'(1) <<< 14)) >>> 15, 12);
        return {y_i[11:0], y_q[11:0]};
    endfunction

    // FILE INPUT
    // Reads one hex word per line. Blank lines and lines starting with # or // are skipped.
    function automatic int read_hex(string path, ref logic [31:0] words[$]);
        int    file;
        int    line_number;
        string line;
        string trimmed;
        logic [31:0] value;
        words.delete();
        file = $fopen(path, "r");
        if (file == 0)
            return -1;
        line_number = 0;
        while ($fgets(line, file) > 0) begin
            line_number++;
            trimmed = "";
            for (int i = 0; i < line.len(); i++)
                if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r")
                    trimmed = {trimmed, line.substr(i, i)};
            if (trimmed.len() == 0)
                continue;
            if (trimmed.substr(0, 0) == "#" || (trimmed.len() > 1 && trimmed.substr(0, 1) == "//"))
                continue;
            for (int i = 0; i < trimmed.len(); i++)
                if (!((trimmed[i] >= "0" && trimmed[i] <= "9") || (trimmed[i] >= "a" && trimmed[i] <= "f")
                      || (trimmed[i] >= "A" && trimmed[i] <= "F"))) begin
                    $fclose(file);
                    return -line_number - 1;
                end
            if (trimmed.len() > 8 || $sscanf(trimmed, "%h", value) != 1) begin
                $fclose(file);
                return -line_number - 1;
            end
            words.push_back(value);
        end
        $fclose(file);
        return words.size();
    endfunction

endpackage
