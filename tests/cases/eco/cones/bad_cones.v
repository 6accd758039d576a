// ============================================================================
// bad_cones.v : netlist whose cones break the cut rules
// ============================================================================

module bad_cones(clk, a, stray, good_out, stray_out, register_out, chain_out, reset_out);
  input clk;
  input a;
  input stray;
  output good_out;
  output stray_out;
  output register_out;
  output chain_out;
  output reset_out;
  wire cut_n;
  wire loose_n;
  wire _0123_;
  wire chain_1;
  wire chain_2;
  wire chain_3;
  wire chain_4;
  wire chain_5;
  wire chain_6;
  wire chain_7;
  wire chain_8;
  wire chain_9;
  wire chain_10;
  wire chain_11;
  wire chain_12;
  wire chain_13;
  wire chain_14;
  wire chain_15;
  wire chain_16;
  wire chain_17;
  wire chain_18;
  wire chain_19;
  wire chain_20;
  wire chain_21;
  wire chain_22;
  wire chain_23;
  wire chain_24;
  wire chain_25;
  wire chain_26;
  wire chain_27;
  wire chain_28;
  wire chain_29;
  wire chain_30;
  wire chain_31;

  DFFHQNx1_ASAP7_75t_R cut_register (
    .QN(cut_n),
    .CLK(clk),
    .D(a)
  );
  DFFHQNx1_ASAP7_75t_R loose_register (
    .QN(loose_n),
    .CLK(clk),
    .D(stray)
  );
  NAND2x1_ASAP7_75t_R good_gate (
    .Y(good_out),
    .A(a),
    .B(cut_n)
  );
  AND2x2_ASAP7_75t_R stray_gate (
    .Y(stray_out),
    .A(a),
    .B(stray)
  );
  INVx1_ASAP7_75t_R register_gate (
    .Y(register_out),
    .A(loose_n)
  );
  INVx1_ASAP7_75t_R reset_invert (
    .Y(_0123_),
    .A(a)
  );
  NOR2x1_ASAP7_75t_R reset_gate (
    .Y(reset_out),
    .A(_0123_),
    .B(cut_n)
  );
  INVx1_ASAP7_75t_R chain_gate_1 (
    .Y(chain_1),
    .A(a)
  );
  INVx1_ASAP7_75t_R chain_gate_2 (
    .Y(chain_2),
    .A(chain_1)
  );
  INVx1_ASAP7_75t_R chain_gate_3 (
    .Y(chain_3),
    .A(chain_2)
  );
  INVx1_ASAP7_75t_R chain_gate_4 (
    .Y(chain_4),
    .A(chain_3)
  );
  INVx1_ASAP7_75t_R chain_gate_5 (
    .Y(chain_5),
    .A(chain_4)
  );
  INVx1_ASAP7_75t_R chain_gate_6 (
    .Y(chain_6),
    .A(chain_5)
  );
  INVx1_ASAP7_75t_R chain_gate_7 (
    .Y(chain_7),
    .A(chain_6)
  );
  INVx1_ASAP7_75t_R chain_gate_8 (
    .Y(chain_8),
    .A(chain_7)
  );
  INVx1_ASAP7_75t_R chain_gate_9 (
    .Y(chain_9),
    .A(chain_8)
  );
  INVx1_ASAP7_75t_R chain_gate_10 (
    .Y(chain_10),
    .A(chain_9)
  );
  INVx1_ASAP7_75t_R chain_gate_11 (
    .Y(chain_11),
    .A(chain_10)
  );
  INVx1_ASAP7_75t_R chain_gate_12 (
    .Y(chain_12),
    .A(chain_11)
  );
  INVx1_ASAP7_75t_R chain_gate_13 (
    .Y(chain_13),
    .A(chain_12)
  );
  INVx1_ASAP7_75t_R chain_gate_14 (
    .Y(chain_14),
    .A(chain_13)
  );
  INVx1_ASAP7_75t_R chain_gate_15 (
    .Y(chain_15),
    .A(chain_14)
  );
  INVx1_ASAP7_75t_R chain_gate_16 (
    .Y(chain_16),
    .A(chain_15)
  );
  INVx1_ASAP7_75t_R chain_gate_17 (
    .Y(chain_17),
    .A(chain_16)
  );
  INVx1_ASAP7_75t_R chain_gate_18 (
    .Y(chain_18),
    .A(chain_17)
  );
  INVx1_ASAP7_75t_R chain_gate_19 (
    .Y(chain_19),
    .A(chain_18)
  );
  INVx1_ASAP7_75t_R chain_gate_20 (
    .Y(chain_20),
    .A(chain_19)
  );
  INVx1_ASAP7_75t_R chain_gate_21 (
    .Y(chain_21),
    .A(chain_20)
  );
  INVx1_ASAP7_75t_R chain_gate_22 (
    .Y(chain_22),
    .A(chain_21)
  );
  INVx1_ASAP7_75t_R chain_gate_23 (
    .Y(chain_23),
    .A(chain_22)
  );
  INVx1_ASAP7_75t_R chain_gate_24 (
    .Y(chain_24),
    .A(chain_23)
  );
  INVx1_ASAP7_75t_R chain_gate_25 (
    .Y(chain_25),
    .A(chain_24)
  );
  INVx1_ASAP7_75t_R chain_gate_26 (
    .Y(chain_26),
    .A(chain_25)
  );
  INVx1_ASAP7_75t_R chain_gate_27 (
    .Y(chain_27),
    .A(chain_26)
  );
  INVx1_ASAP7_75t_R chain_gate_28 (
    .Y(chain_28),
    .A(chain_27)
  );
  INVx1_ASAP7_75t_R chain_gate_29 (
    .Y(chain_29),
    .A(chain_28)
  );
  INVx1_ASAP7_75t_R chain_gate_30 (
    .Y(chain_30),
    .A(chain_29)
  );
  INVx1_ASAP7_75t_R chain_gate_31 (
    .Y(chain_31),
    .A(chain_30)
  );
  BUFx2_ASAP7_75t_R chain_end (
    .Y(chain_out),
    .A(chain_31)
  );
endmodule
