--- a/rtl/trk_regs.sv
+++ b/rtl/trk_regs.sv
@@ -51,7 +51,7 @@
   // The upper 24 bits of ID are the block's constant name; the revision
   // in bits 7:0 comes from one kept tie cell a bit (specification 6.9)
   localparam logic [23:0] ID_NAME         = 24'h54524B;
-  localparam logic [7:0]  ID_REVISION     = 8'h01;
+  localparam logic [7:0]  ID_REVISION     = 8'h02;
   localparam logic [15:0] THRESHOLD_RESET = 16'h2040;
   localparam logic [18:0] FILTER_RESET    = 19'h43232;
   localparam logic [2:0]  SIZE_WORD       = 3'b010;
@@ -101,6 +101,8 @@
 
   logic       transfer;
   logic       mapped;
+  logic       read_only;
+  logic       refused;
   logic       read_phase;
   logic       write_phase;
   logic       error_wait;
@@ -110,6 +112,13 @@
   assign transfer = hsel && hready && (htrans == TRANS_NONSEQ || htrans == TRANS_SEQ);
   assign mapped   = (hsize == SIZE_WORD) && (haddr[1:0] == 2'b00) && (haddr[11:2] <= 10'(ADDR_MON_WAIT));
 
+  // Release 1.4: a write to a read-only register is refused with the
+  // ERROR response, as an unmapped transfer is (interface 1.4). Among the
+  // mapped words, only CTX_ENABLE, THRESHOLD, FILTER and COMMIT are
+  // written.
+  assign read_only = (haddr[5:2] == ADDR_ID) || (haddr[5:2] >= ADDR_STATUS);
+  assign refused   = transfer & (~mapped | (hwrite & read_only));
+
   always_ff @(posedge fab_clk) begin
     if (fab_rst) begin
       read_phase  <= 1'b0;
@@ -118,10 +127,14 @@
       error_resp  <= 1'b0;
     end
     else begin
+      // write_phase keeps its 1.3 term, so that the metal change of 1.4
+      // leaves its register alone: after a refused write it is set for
+      // the first ERROR cycle, with a read-only address in data_addr that
+      // no register write decodes
       read_phase  <= transfer & mapped & ~hwrite;
       write_phase <= transfer & mapped & hwrite;
-      error_wait  <= transfer & ~mapped;
-      error_resp  <= (transfer & ~mapped) | error_wait;
+      error_wait  <= refused;
+      error_resp  <= refused | error_wait;
     end
   end
 
