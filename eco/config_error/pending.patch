diff --git a/signoff/pending b/signoff/pending
new file mode 100644
index 0000000..b35edf5
--- /dev/null
+++ b/signoff/pending
@@ -0,0 +1 @@
+dtc_engine-config_error:rebuilt   by design: the committed views are those of release 1.2, and the change moves the timing models; release 1.3 publishes its own
