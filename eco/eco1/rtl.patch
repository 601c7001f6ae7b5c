diff -ru a/rtl/stlb.sv b/rtl/stlb.sv
--- a/rtl/stlb.sv
+++ b/rtl/stlb.sv
@@ -160,6 +160,7 @@
   match_mode_t takeover_mode;
   logic [15:0] takeover_asid;
   logic [7:0] takeover_vmid;
+  logic takeover_keep_global;
   logic probe_request;
   logic probe_write;
   logic [VPN_BITS-1:0] probe_vpn;
@@ -297,6 +298,7 @@
     .takeover_mode       (takeover_mode),
     .takeover_asid       (takeover_asid),
     .takeover_vmid       (takeover_vmid),
+    .takeover_keep_global (takeover_keep_global),
     .probe_request       (probe_request),
     .probe_write         (probe_write),
     .probe_vpn           (probe_vpn),
@@ -455,6 +457,7 @@
     .takeover_mode       (takeover_mode),
     .takeover_asid       (takeover_asid),
     .takeover_vmid       (takeover_vmid),
+    .takeover_keep_global (takeover_keep_global),
     .probe_request       (probe_request),
     .probe_write         (probe_write),
     .probe_vpn           (probe_vpn),
diff -ru a/rtl/stlb_inval.sv b/rtl/stlb_inval.sv
--- a/rtl/stlb_inval.sv
+++ b/rtl/stlb_inval.sv
@@ -27,6 +27,7 @@
   output match_mode_t         takeover_mode,
   output logic [15:0]         takeover_asid,
   output logic [7:0]          takeover_vmid,
+  output logic                takeover_keep_global,
 
   output logic                probe_request,
   output logic                probe_write,
@@ -201,7 +202,7 @@
 
   // TAKEOVER SWEEP
   // A scan reads two indexes and then writes both, since each kill bit waits one slot for its write.
-  assign sweep_start_scan = inv_state == INV_ORDER && !(wait_fill_q && fill_busy) && (kind_q == 3'd2 || kind_q == 3'd3);
+  assign sweep_start_scan = inv_state == INV_ORDER && !(wait_fill_q && fill_busy) && (kind_q == 3'd2 || kind_q == 3'd3 || kind_q == 3'd5);
   assign sweep_start = (inv_state == INV_ORDER && !(wait_fill_q && fill_busy) && kind_q >= 3'd2)
                     || (ctrl_state == CTRL_FLUSH && !sweep_active_q && !sweep_end)
                     || (ctrl_state == CTRL_COMMIT_DRAIN && drained);
@@ -239,6 +240,7 @@
   assign takeover_mode = match_mode_t'(kind_q == 3'd2 ? MATCH_ASID : MATCH_VMID);
   assign takeover_asid = asid_q;
   assign takeover_vmid = vmid_q;
+  assign takeover_keep_global = kind_q == 3'd5;
 
   // FLUSH, COMMIT AND BIST
   assign drained = !lookup_busy && !refresh_busy && !relocate_busy && !fill_busy && (inv_state == INV_IDLE || inv_state == INV_ACK);
diff -ru a/rtl/stlb_lookup.sv b/rtl/stlb_lookup.sv
--- a/rtl/stlb_lookup.sv
+++ b/rtl/stlb_lookup.sv
@@ -29,6 +29,7 @@
   input  match_mode_t                takeover_mode,
   input  logic [15:0]                takeover_asid,
   input  logic [7:0]                 takeover_vmid,
+  input  logic                       takeover_keep_global,
 
   input  logic                       probe_request,
   input  logic                       probe_write,
@@ -271,6 +272,10 @@
         op_d.asid = takeover_asid;
         op_d.vmid = takeover_vmid;
         op_d.mode = takeover_mode;
+        // A sweep compares no page size, so size bit 0 of each pair carries kind 5's keep-global flag to the ways.
+        for (int pair = 0; pair < PAIRS; pair++) begin
+          op_d.size[pair*2] = takeover_keep_global;
+        end
       end
       OWNER_PROBE: begin
         op_d.read = probe_write ? '0 : '1;
diff -ru a/rtl/stlb_pkg.sv b/rtl/stlb_pkg.sv
--- a/rtl/stlb_pkg.sv
+++ b/rtl/stlb_pkg.sv
@@ -28,6 +28,7 @@
   // COMPARE MODES
   // Mode 0 serves lookups and invalidation kind 0, the others follow invalidation kinds 1 to 3.
   // Kind 4 reads nothing, because its sweep writes every index.
+  // Kind 5 takes the VMID mode with size bit 0 set in every pair, which spares global entries.
   typedef enum logic [1:0] {
     MATCH_LOOKUP = 2'd0,
     MATCH_VA     = 2'd1,
diff -ru a/rtl/stlb_tap.sv b/rtl/stlb_tap.sv
--- a/rtl/stlb_tap.sv
+++ b/rtl/stlb_tap.sv
@@ -13,7 +13,7 @@
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
   localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
-  localparam logic [31:0] IDCODE = 32'h1571_B001;
+  localparam logic [31:0] IDCODE = 32'h2571_B001;
 
   // STATES
   // Encodings follow the example state assignment of IEEE 1149.1.
diff -ru a/rtl/stlb_way.sv b/rtl/stlb_way.sv
--- a/rtl/stlb_way.sv
+++ b/rtl/stlb_way.sv
@@ -133,7 +133,7 @@
       MATCH_LOOKUP: mode_match = size_match && vpn_match && vmid_match && (asid_match || entry_global);
       MATCH_VA: mode_match = size_match && vpn_match && vmid_match;
       MATCH_ASID: mode_match = vmid_match && asid_match && !entry_global;
-      default: mode_match = vmid_match;
+      default: mode_match = vmid_match && !(size_q[0] && entry_global);
     endcase
   end
 
