# ------------------------------------------------------------------
# 01_register_file.patch
# Release 1.1 register file: error write-back and interrupt
# ------------------------------------------------------------------

--- a/rtl/palmas_rtr.sv
+++ b/rtl/palmas_rtr.sv
@@ -233,7 +233,7 @@
     logic        csr_request;
     logic        csr_request_we;
     logic [13:0] csr_request_addr;
-    logic [11:0] csr_request_wdata;
+    logic [31:0] csr_request_wdata;
     logic        csr_acknowledge;
     logic [31:0] csr_response_rdata;
     logic        csr_response_err;
--- a/rtl/rtr_csr.sv
+++ b/rtl/rtr_csr.sv
@@ -15,7 +15,7 @@
     input  logic        request,         // register clock level
     input  logic        request_we,
     input  logic [13:0] request_addr,
-    input  logic [11:0] request_wdata,
+    input  logic [31:0] request_wdata,
     output logic        acknowledge,
     output logic [31:0] response_rdata,
     output logic        response_err,
@@ -71,8 +71,9 @@
     localparam int QUIESCED    = 12;
     localparam int REGISTERS   = 13;
 
-    localparam logic [15:0] ID_CODE = 16'h5254;
-    localparam logic [3:0]  ID_VCS  = 4'(VCS);
+    localparam logic [15:0] ID_CODE     = 16'h5254;
+    localparam logic [3:0]  ID_REVISION = 4'd1;
+    localparam logic [3:0]  ID_VCS      = 4'(VCS);
 
     // The old packet sum lags an epoch change by four register stages, and
     // seven cycles leave room for up to four more inside the ports.
@@ -86,7 +87,7 @@
     logic                 capture_valid;
     logic                 capture_we;
     logic [13:0]          capture_addr;
-    logic [11:0]          capture_wdata;
+    logic [31:0]          capture_wdata;
     logic                 decode_valid;
     logic [REGISTERS-1:0] select;
     logic [7:0]           select_errors;
@@ -94,11 +95,12 @@
     logic [2:0]           dim_x;
     logic [2:0]           dim_y;
     logic [2:0]           dim_z;
-    logic [1:0]           irq_enable;
+    logic [2:0]           irq_enable;
     logic [1:0]           status_done;
     logic                 status_rebuild_busy;
     logic                 status_drain_busy;
     logic                 status_empty;
+    logic                 status_error;
     logic                 rebuild_ready;
     logic [2:0]           settle_count;
     logic [7:0]           empty_in;
@@ -110,7 +112,10 @@
     logic [7:0]           err_grant_in;
     logic [7:0]           err_shadow_in;
     logic [7:0]           err_route_in;
+    logic [3:0]           error_events [8];
+    logic [31:0]          error_floor [8];
     logic [31:0]          error_counts [8];
+    logic                 error_pending;
 
     logic                 write;
     logic                 control_busy;
@@ -119,7 +124,7 @@
     logic [1:0]           command;
     logic                 command_refused;
     logic                 access_error;
-    logic [7:0]           errors_clear;
+    logic [7:0]           errors_write;
     logic [31:0]          read_registers;
     logic [31:0]          read_errors;
     logic [31:0]          read_data;
@@ -248,7 +253,7 @@
                 cfg_repatch <= capture_wdata[7:0];
             end
             if (select[IRQ_ENABLE]) begin
-                irq_enable <= capture_wdata[1:0];
+                irq_enable <= capture_wdata[2:0];
             end
         end
     end
@@ -326,7 +331,7 @@
         if (reset) begin
             irq <= 1'b0;
         end else begin
-            irq <= |(status_done & irq_enable);
+            irq <= |({status_error, status_done} & irq_enable);
         end
     end
 
@@ -382,37 +387,67 @@
         end
     end
 
-    assign errors_clear = {8{write}} & select_errors;
+    assign errors_write = {8{write}} & select_errors;
 
-    // saturating counts, a clear wins over an error in the same cycle
+    // A write subtracts each byte from its count, stopping at 0, so that
+    // software can write back what it read without losing later events.
+    always_comb begin
+        for (int p = 0; p < 8; p++) begin
+            error_events[p] = {err_route_in[p], err_shadow_in[p], err_grant_in[p], err_link_in[p]};
+            for (int f = 0; f < 4; f++) begin
+                if (!errors_write[p]) begin
+                    error_floor[p][8*f +: 8] = error_counts[p][8*f +: 8];
+                end else if (error_counts[p][8*f +: 8] > capture_wdata[8*f +: 8]) begin
+                    error_floor[p][8*f +: 8] = error_counts[p][8*f +: 8] - capture_wdata[8*f +: 8];
+                end else begin
+                    error_floor[p][8*f +: 8] = 8'd0;
+                end
+            end
+        end
+    end
+
+    // Saturating counts, an event in a write's cycle counted after it. A
+    // count is loaded only on a write or an event, as in release 1.0, so
+    // that its flops keep the load enable of the released layout.
     always_ff @(posedge clk) begin
         for (int p = 0; p < 8; p++) begin
-            if (reset | errors_clear[p]) begin
+            if (reset) begin
                 error_counts[p] <= '0;
             end else begin
-                if (err_link_in[p] & (error_counts[p][7:0] != 8'hFF)) begin
-                    error_counts[p][7:0] <= error_counts[p][7:0] + 8'd1;
-                end
-                if (err_grant_in[p] & (error_counts[p][15:8] != 8'hFF)) begin
-                    error_counts[p][15:8] <= error_counts[p][15:8] + 8'd1;
-                end
-                if (err_shadow_in[p] & (error_counts[p][23:16] != 8'hFF)) begin
-                    error_counts[p][23:16] <= error_counts[p][23:16] + 8'd1;
-                end
-                if (err_route_in[p] & (error_counts[p][31:24] != 8'hFF)) begin
-                    error_counts[p][31:24] <= error_counts[p][31:24] + 8'd1;
+                for (int f = 0; f < 4; f++) begin
+                    if (error_events[p][f] & (error_floor[p][8*f +: 8] != 8'hFF)) begin
+                        error_counts[p][8*f +: 8] <= error_floor[p][8*f +: 8] + 8'd1;
+                    end else if (errors_write[p]) begin
+                        error_counts[p][8*f +: 8] <= error_floor[p][8*f +: 8];
+                    end
                 end
             end
         end
     end
 
+    // error pending
+    always_comb begin
+        error_pending = 1'b0;
+        for (int p = 0; p < 8; p++) begin
+            error_pending |= |error_counts[p];
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            status_error <= 1'b0;
+        end else begin
+            status_error <= error_pending;
+        end
+    end
+
     // ------------------------------------------------------------------
     // Read data
     // ------------------------------------------------------------------
 
     always_comb begin
         read_registers = '0;
-        read_registers |= {32{select[ID]}}          & {ID_CODE, 12'd0, ID_VCS};
+        read_registers |= {32{select[ID]}}          & {ID_CODE, 8'd0, ID_REVISION, ID_VCS};
         read_registers |= {32{select[EPOCH]}}       & {31'd0, epoch};
         read_registers |= {32{select[DIM]}}         & {21'd0, cfg_dim};
         read_registers |= {32{select[COORD]}}       & {20'd0, cfg_coord};
@@ -420,8 +455,8 @@
         read_registers |= {32{select[PATCH]}}       & {20'd0, cfg_patch};
         read_registers |= {32{select[DATELINE]}}    & {29'd0, cfg_dateline};
         read_registers |= {32{select[REPATCH]}}     & {24'd0, cfg_repatch};
-        read_registers |= {32{select[STATUS]}}      & {22'd0, status_done, 5'd0, status_empty, status_drain_busy, status_rebuild_busy};
-        read_registers |= {32{select[IRQ_ENABLE]}}  & {30'd0, irq_enable};
+        read_registers |= {32{select[STATUS]}}      & {21'd0, status_error, status_done, 5'd0, status_empty, status_drain_busy, status_rebuild_busy};
+        read_registers |= {32{select[IRQ_ENABLE]}}  & {29'd0, irq_enable};
         read_registers |= {32{select[OLD_PACKETS]}} & {21'd0, old_packets_total};
         read_registers |= {32{select[QUIESCED]}}    & {24'd0, quiesced};
     end
@@ -464,4 +499,13 @@
         $onehot0({capture_valid, decode_valid, acknowledge & !$past(acknowledge)})
     );
 
+    // ------------------------------------------------------------------
+    // Error count rules
+    // ------------------------------------------------------------------
+
+    error_pending_follows_counts: assert property (
+        @(posedge clk)
+        !reset |=> status_error == $past(error_pending)
+    );
+
 endmodule
--- a/rtl/rtr_csr_port.sv
+++ b/rtl/rtr_csr_port.sv
@@ -22,7 +22,7 @@
     output logic        request,
     output logic        request_we,
     output logic [13:0] request_addr,    // word address
-    output logic [11:0] request_wdata,
+    output logic [31:0] request_wdata,
     input  logic        acknowledge,
     input  logic [31:0] response_rdata,
     input  logic        response_err,
@@ -82,7 +82,7 @@
         end else if (start) begin
             request_we    <= csr_we;
             request_addr  <= csr_addr[15:2];
-            request_wdata <= csr_wdata[11:0];
+            request_wdata <= csr_wdata;
         end
     end
 
