--- a/rtl/top/rop_decode.sv
+++ b/rtl/top/rop_decode.sv
@@ -40,6 +40,8 @@
   output logic                  resolve_mode
 );
 
+  localparam logic [3:0] OP_LOAD = 4'd12;  // link opcode, sent to the banks as OP_ADD
+
   typedef struct packed {
     logic             is_fragment;
     logic             is_config;
@@ -61,6 +63,7 @@
   logic [95:0]   head_data;
   packet_class_t head_class;
   logic          head_taken;
+  logic          load_opcode;   // head opcode is LOAD
 
   // CLASSIFY
   // Everything that depends on the packet alone is decoded before the port
@@ -87,7 +90,7 @@
     result.tile_end = result.is_tile & (packet[1:0] == TILE_END);
     result.blend = code == OP_BLEND_ADD || code == OP_BLEND_OVER;
     result.cas = code == OP_CAS;
-    result.atomic = code >= OP_ADD && code <= OP_CAS;
+    result.atomic = code >= OP_ADD && code <= OP_LOAD;
     result.usable = result.is_fragment & (result.blend | result.atomic) & (mask != 16'h0000);
     result.need = '0;
     for (int lane = 0; lane < 4; lane++) begin
@@ -124,11 +127,19 @@
   // Lane L holds pixel (2 fx + L[0], 2 fy + L[1]).
   assign head_data = buffer_select ? buffer_data : port_data;
   assign tile_command = head_data[1:0];
-  assign opcode = head_data[FRAG_OPCODE_LSB +: 4];
   assign coverage = head_data[FRAG_COVERAGE_LSB +: 16];
   assign pixel_index = {head_data[FRAG_FY_LSB +: 4], head_data[FRAG_FX_LSB + 1 +: 3]};
   assign tag = head_data[FRAG_TAG_LSB +: 16];
-  assign operand = head_data[FRAG_OPERAND_LSB +: 32];
+
+  // LOAD REMAP
+  // Opcode 12 is the banks' own WRITE, so a LOAD goes to them as ADD with
+  // operand 0, which returns the old value and changes no sample. The term is
+  // decoded from the head's opcode bits because a class bit would be a new
+  // register. It is not qualified by the kind, since the issue register takes
+  // these fields for fragments only.
+  assign load_opcode = head_data[FRAG_OPCODE_LSB +: 4] == OP_LOAD;
+  assign opcode = load_opcode ? OP_ADD : head_data[FRAG_OPCODE_LSB +: 4];
+  assign operand = load_opcode ? 32'h0000_0000 : head_data[FRAG_OPERAND_LSB +: 32];
   assign compare = head_class.cas ? extension_value : 32'h0000_0000;
 
   always_comb begin
