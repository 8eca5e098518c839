// Stand-ins for the user-defined primitives of the sky130_fd_sc_hd functional models
//
// Yosys reads the cell models of $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
// (sky130_fd_sc_hd.v with FUNCTIONAL defined) but not primitives.v, whose UDP
// tables it cannot parse. prove.py reads this file in its place:
//
// * the multiplexer UDPs become the same functions in continuous assignments;
// * the flip-flop UDPs become black boxes, so that each register of a netlist is
//   one instance whose pins are the compare points (D, CLK, RESET or SET) and
//   whose Q is a cut point;
// * the latch UDP is used by the integrated clock-gate cells only (prove.py
//   stops on any other latch cell). It is taken as transparent, so that a gated
//   clock reads CLK & (GATE | SCE): the enable that the latch holds through the
//   high phase of CLK. The clock pin of each register then compares the enable
//   of its clock gate, whichever clone of the gate drives it.
//
// The tables in primitives.v are the reference for each function below. The tie
// cell conb_1 is given here too, since its model drives its pins with pullup and
// pulldown, which Yosys does not read. prove.py reads this file after the cell
// models, with -overwrite.

module sky130_fd_sc_hd__conb_1 (output HI, output LO);
    assign HI = 1'b1;
    assign LO = 1'b0;
endmodule

module sky130_fd_sc_hd__udp_mux_2to1 (output X, input A0, input A1, input S);
    assign X = S ? A1 : A0;
endmodule

module sky130_fd_sc_hd__udp_mux_2to1_N (output Y, input A0, input A1, input S);
    assign Y = !(S ? A1 : A0);
endmodule

module sky130_fd_sc_hd__udp_mux_4to2 (output X, input A0, input A1, input A2, input A3, input S0, input S1);
    assign X = S1 ? (S0 ? A3 : A2) : (S0 ? A1 : A0);
endmodule

module sky130_fd_sc_hd__udp_dlatch$P (output Q, input D, input GATE);
    assign Q = D;
endmodule

(* blackbox *)
module sky130_fd_sc_hd__udp_dff$P (output Q, input D, input CLK);
endmodule

(* blackbox *)
module sky130_fd_sc_hd__udp_dff$PR (output Q, input D, input CLK, input RESET);
endmodule

(* blackbox *)
module sky130_fd_sc_hd__udp_dff$PS (output Q, input D, input CLK, input SET);
endmodule

(* blackbox *)
module sky130_fd_sc_hd__udp_dff$NSR (output Q, input SET, input RESET, input CLK_N, input D);
endmodule
