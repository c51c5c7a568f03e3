diff --git a/signoff/pending b/signoff/pending
new file mode 100644
index 0000000..6b547d6
--- /dev/null
+++ b/signoff/pending
@@ -0,0 +1,2 @@
+dtc_engine-config_error:rebuilt   by design: the committed views are those of release 1.2, and the change moves the timing models; release 1.3 publishes its own
+dtc_engine-config_error:record    by design: runs/signoff.csv holds the release figures only, and the rehearsal is not recorded; release 1.3 records its own
