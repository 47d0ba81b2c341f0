// Six of ten logic cells are SLVT and two RVT, so the mix check must fail.
// The tap, fill, decap and SRAM instances must stay out of the counts.
module vt_mix_case (
    input  wire clk,
    input  wire a,
    input  wire b,
    output wire y
);
    wire n1, n2, n3, n4, n5, n6, n7, n8, high;

    NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
    INVx1_ASAP7_75t_SL u_inv1 (.A(n1), .Y(n2));
    BUFx2_ASAP7_75t_SL u_buf1 (.A(n2), .Y(n3));
    NOR2xp33_ASAP7_75t_SL u_nor (.A(n3), .B(a), .Y(n4));
    INVx2_ASAP7_75t_SL u_inv2 (.A(n4), .Y(n5));
    BUFx4_ASAP7_75t_SL u_clock_buffer (.A(clk), .Y(n6));
    AND2x2_ASAP7_75t_L u_and (.A(n5), .B(b), .Y(n7));
    DFFHQNx1_ASAP7_75t_L u_flop (.CLK(n6), .D(n7), .QN(n8));
    INVx1_ASAP7_75t_R u_inv3 (.A(n8), .Y(y));
    TIEHIx1_ASAP7_75t_R u_tie (.H(high));
    TAPCELL_ASAP7_75t_R u_tap ();
    FILLER_ASAP7_75t_R u_fill ();
    DECAPx2_ASAP7_75t_R u_decap ();
    fakeram_256x128 u_sram ();
endmodule
