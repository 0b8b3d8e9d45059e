--- a/rtl/tme_issue.sv
+++ b/rtl/tme_issue.sv
@@ -123,6 +123,7 @@
       end
       HOST_CONFIG_READ: begin
         host_op.kind = OP_CONFIG_READ;
+        host_op.entry.seq = sequence_number;
       end
       default: begin
         host_op.kind = OP_INVALID_HOST;
--- a/rtl/tme_relaxed.sv
+++ b/rtl/tme_relaxed.sv
@@ -446,6 +446,7 @@
       OP_CONFIG_READ: begin
         d_exc = 1'b1;
         d_exc_data[127:124] = REC_CONFIG_READ;
+        d_exc_data[119:104] = op3.entry.seq;
         d_exc_data[71:8] = stage3_word;
         d_exc_data[7:0] = op3.slot;
       end
