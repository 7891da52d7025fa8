// Generic gates on ASAP7 cells

module \$_NOT_ (input A, output Y);
    INVx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.A(A), .Y(Y));
endmodule

module \$_AND_ (input A, B, output Y);
    AND2x2_ASAP7_75t_L _TECHMAP_REPLACE_ (.A(A), .B(B), .Y(Y));
endmodule

module \$_OR_ (input A, B, output Y);
    OR2x2_ASAP7_75t_L _TECHMAP_REPLACE_ (.A(A), .B(B), .Y(Y));
endmodule

module \$_XOR_ (input A, B, output Y);
    XOR2x2_ASAP7_75t_L _TECHMAP_REPLACE_ (.A(A), .B(B), .Y(Y));
endmodule

module \$_XNOR_ (input A, B, output Y);
    XNOR2x2_ASAP7_75t_L _TECHMAP_REPLACE_ (.A(A), .B(B), .Y(Y));
endmodule

module \$_NAND_ (input A, B, output Y);
    NAND2x1_ASAP7_75t_L _TECHMAP_REPLACE_ (.A(A), .B(B), .Y(Y));
endmodule

module \$_NOR_ (input A, B, output Y);
    NOR2x1_ASAP7_75t_L _TECHMAP_REPLACE_ (.A(A), .B(B), .Y(Y));
endmodule

module \$_ANDNOT_ (input A, B, output Y);
    wire inverted;
    INVx1_ASAP7_75t_L inverter (.A(B), .Y(inverted));
    AND2x2_ASAP7_75t_L _TECHMAP_REPLACE_ (.A(A), .B(inverted), .Y(Y));
endmodule

module \$_ORNOT_ (input A, B, output Y);
    wire inverted;
    INVx1_ASAP7_75t_L inverter (.A(B), .Y(inverted));
    OR2x2_ASAP7_75t_L _TECHMAP_REPLACE_ (.A(A), .B(inverted), .Y(Y));
endmodule

module \$_MUX_ (input A, B, S, output Y);
    wire select_low;
    INVx1_ASAP7_75t_L inverter (.A(S), .Y(select_low));
    AO22x1_ASAP7_75t_L _TECHMAP_REPLACE_ (.A1(A), .A2(select_low), .B1(B), .B2(S), .Y(Y));
endmodule
