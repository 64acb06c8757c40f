#!/usr/bin/env tclsh

set pi [expr {acos(-1.0)}]
set out_name [file join [file dirname [info script]] fft_twiddle.v]
set out [open $out_name w]

puts $out "// Twiddle factors of the 256-point FFT, written by fft_twiddle.tcl (do not edit)."
puts $out "module fft_twiddle ("
puts $out "    input  wire \[6:0\]  index,"
puts $out "    output reg  \[31:0\] twiddle     // real part in \[31:16\], imaginary part in \[15:0\]"
puts $out ");"
puts $out ""
puts $out "    always @(*) begin"
puts $out "        case (index)"

# No m gives an exact half, so the tie rule of round() never matters.
for {set m 0} {$m < 128} {incr m} {
    set angle [expr {2.0 * $pi * $m / 256.0}]
    set re [expr {round(16384.0 * cos($angle))}]
    set im [expr {round(-16384.0 * sin($angle))}]
    set re_text [expr {$re < 0 ? "-16'sd[expr {-$re}]" : "16'sd$re"}]
    set im_text [expr {$im < 0 ? "-16'sd[expr {-$im}]" : "16'sd$im"}]
    puts $out [format "            7'd%-4s twiddle = {%s, %s};" "$m:" $re_text $im_text]
}

puts $out "        endcase"
puts $out "    end"
puts $out ""
puts $out "endmodule"
close $out
