diff --git a/doc/interface.rst b/doc/interface.rst
index 06c45b6..2a1c45e 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -225,10 +225,10 @@ Trigger word
 ======== =========================== ==========================================
 Bits     Field                       Meaning
 ======== =========================== ==========================================
-[6:0]    accepted                    Number of accepted clusters
-[14:7]   lead_tracks                 Track count of the leading cluster
-[19:15]  lead_radius                 Mean radius bin of the leading cluster
-[27:20]  lead_row                    Start row of the leading cluster
+[6:0]    accepted                    Number of accepted clusters, 0 when config_error is set
+[14:7]   lead_tracks                 Track count of the leading cluster, 0 when config_error is set
+[19:15]  lead_radius                 Mean radius bin of the leading cluster, 0 when config_error is set
+[27:20]  lead_row                    Start row of the leading cluster, 0 when config_error is set
 [35:28]  tag                         Configuration tag used by the event
 [43:36]  tracks                      Track words taken, at most 128
 [50:44]  labels                      Labels issued
@@ -240,6 +240,12 @@ Bits     Field                       Meaning
 [63:56]  event_number                Trigger words sent since reset, modulo 256
 ======== =========================== ==========================================
 
+An event whose configuration set carries the configuration-error bit accepts no
+cluster, whatever its grid holds: its word has ``accepted``, ``lead_tracks``,
+``lead_radius`` and ``lead_row`` zero. Every other field is as for any event,
+``config_error`` included. A set that took a packet to an unknown address may
+not be the set that run control meant to load, so no trigger fires on it.
+
 ``trig_valid`` is high for exactly one cycle per accepted end-of-event. If the
 end-of-event was sampled at edge E, ``trig_valid`` and the word are sampled at
 edge E+350, for every event. A reset sampled at any edge from E+1 to E+348
@@ -258,7 +264,7 @@ Word during reset or the memory clear           Ignored, end-of-event included
 More than 128 track words in an event           Later tracks dropped, track_cap set
 End-of-event under 382 cycles after the last    Not a boundary, early_eoe set
 More labels needed than LABEL_ENTRIES           Blob gets the null label, label_overflow set
-Packet to an unknown address                    No register changes, config_error set
+Packet to an unknown address                    No register changes, config_error set, and the event that uses the set accepts no cluster
 Reserved word type                              Word ignored
 Track out of the grid                           Dropped, still counts towards the cap
 Queue still busy at resolve                     Word sent on time, drain_error set
diff --git a/model/dtc_model.py b/model/dtc_model.py
index 54c5f66..f3a8754 100644
--- a/model/dtc_model.py
+++ b/model/dtc_model.py
@@ -451,6 +451,9 @@ def resolve(event, clustering):
 
 def trigger_word(event, clustering, event_number):
     accepted, lead = resolve(event, clustering)
+    # An event whose set carries the configuration-error bit accepts no cluster.
+    if event.config.error:
+        accepted, lead = 0, None
     lead_tracks, lead_radius, lead_row = lead if lead is not None else (0, 0, 0)
     word = accepted & 0x7F
     word |= (lead_tracks & 0xFF) << 7
diff --git a/rtl/dtc_output.sv b/rtl/dtc_output.sv
index c55aa5a..bcc9fdd 100644
--- a/rtl/dtc_output.sv
+++ b/rtl/dtc_output.sv
@@ -22,7 +22,9 @@ module dtc_output (
   logic [7:0]  event_number_q;
   logic [63:0] word;
 
-  assign word = {event_number_q, config_error, drain_error, early_eoe, track_cap, label_overflow, labels, tracks, tag, lead_row, lead_radius, lead_tracks, accepted};
+  // An event whose set carries the configuration-error bit accepts no cluster.
+  assign word = {event_number_q, config_error, drain_error, early_eoe, track_cap, label_overflow, labels, tracks, tag,
+                 config_error ? 28'd0 : {lead_row, lead_radius, lead_tracks, accepted}};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff --git a/tests/test_model.py b/tests/test_model.py
index e01a1ed..f810b14 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -476,6 +476,37 @@ def test_config_error_follows_its_set():
     assert errors == [0, 1, 0]
 
 
+def test_config_error_accepts_no_cluster():
+    # Event 0 loads a set with a packet to an unknown address and a threshold of 2; event 1
+    # uses it. Event 2 has the same tracks and the same set, without the error bit.
+    first = FIRST_TAKE
+    cluster = [cell_track(40, 6), cell_track(40, 7), cell_track(41, 7)]
+    second = first + 2 + model.EVENT_PERIOD
+    words = {
+        first: (1, 0, model.packet_word(model.TRACK_THRESHOLD, 2, 0x22)),
+        first + 1: (1, 0, model.packet_word(0x80, 1, 0x23)),
+        first + 2: (0, 1, 0),
+        second: (0, 1, 0),
+        second + model.EVENT_PERIOD: (0, 1, 0),
+    }
+    for index, data in enumerate(cluster):
+        words[first + 3 + index] = (1, 0, data)
+        words[second + 1 + index] = (1, 0, data)
+    engine = model.run(stimulus_with(words, second + model.EVENT_PERIOD + 400))
+    sent = [word for _, word in engine.words()]
+    assert len(sent) == 3
+    errored, clean = model.unpack_word(sent[1]), model.unpack_word(sent[2])
+    assert errored["config_error"] == 1 and clean["config_error"] == 0
+    assert clean["accepted"] == 1 and clean["lead_tracks"] == 3 and clean["lead_row"] == 40
+    assert clean["lead_radius"] == 14
+    assert errored["accepted"] == 0 and errored["lead_tracks"] == 0
+    assert errored["lead_radius"] == 0 and errored["lead_row"] == 0
+    # Every other field is kept: tag, tracks, labels and the flags, bit for bit.
+    assert errored["tag"] == clean["tag"] == 0x22 and errored["tracks"] == 3 and errored["labels"] == 1
+    kept = ~((1 << 28) - 1 | 1 << 55 | 0xFF << 56)
+    assert sent[1] & kept == sent[2] & kept
+    assert sent[1] & ((1 << 28) - 1) == 0
+
 def test_track_cap():
     words = {FIRST_TAKE + index: (1, 0, cell_track(index, 3)) for index in range(128)}
     words[FIRST_TAKE + 128] = (1, 0, model.packet_word(model.TRACK_THRESHOLD, 1, 1))
