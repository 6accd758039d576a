============================================================================
revision_b_constraints.patch : revision B's flag flops in the top's crossing
============================================================================

--- a/constraints/stack_vpu_common.sdc
+++ b/constraints/stack_vpu_common.sdc
@@ -127,6 +127,14 @@
 set answer_stage   [get_cells {u_regs.u_ack_sync.stage1*}]
 set answer_takers  [get_cells {u_regs.u_ahb.hrdata* u_regs.u_ahb.hresp* u_regs.u_ahb.ready* u_regs.u_ahb.state*}]
 
+# Revision B holds write data bit 10 in the spare hclk flop spare_45_ff_hclk
+# and the partial flag in the spare core_clk flop spare_45_ff_core, which the
+# patterns above do not name. They join the request word and its takers, so
+# that the flag's paths get the same bound and hold exception. The names
+# follow the spares that the ECO stage took, and synthesis finds neither.
+set request_word   [concat $request_word [get_cells -quiet spare_45_ff_hclk]]
+set request_takers [concat $request_takers [get_cells -quiet spare_45_ff_core]]
+
 # The hclk-side core reset synchronizer's output is also taken on core_clk by
 # u_regs.u_hup_sync, so that the handshake's core side refuses an access
 # while the AHB slave may still find the reset. Its release is bounded like
