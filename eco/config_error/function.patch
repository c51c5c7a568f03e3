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
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 7415b05..b1c0252 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -314,6 +314,23 @@ def visible_track(config, alternatives, words, make, tries=500):
     raise CaseError("no track found that every alternative set moves")
 
 
+CLUSTER_FIELDS = (1 << 28) - 1
+CLUSTER_BITS_REACHABLE = CLUSTER_FIELDS & ~(1 << 6)
+
+
+def cluster_fields(word):
+    """accepted, lead_tracks, lead_radius and lead_row: bits 27 to 0 of a trigger word."""
+    return word & CLUSTER_FIELDS
+
+
+def word_without_error(record):
+    """Trigger word of a recorded event had its set not carried the configuration-error bit."""
+    event = copy.copy(record.event)
+    event.config = event.config.copy()
+    event.config.error = 0
+    return model.trigger_word(event, record.clustering, record.word >> 56)
+
+
 def word_with_deposit(record, changed, change):
     """Trigger word with the popped deposit number changed replaced by change(entry),
     or left out of the table when that is None."""
@@ -1059,13 +1076,11 @@ def case_config():
     set_b.write_packet(model.packet_word(model.TRACK_THRESHOLD, 2, 0x13))
     words = maker.cells(set_b, [(30, 2), (30, 3)])
     stim.words(eoe_a + 1, words)
-    stim.word(eoe_a + 3, model.packet_word(0x42, 1, 0x55))
     eoe_b = eoe_a + model.EVENT_PERIOD
     stim.word(eoe_b, model.packet_word(model.RADIUS_OFFSET, 0, 0x21), eoe=True)
 
-    # event C: error bit and the offset 0 packet of B's end-of-event word; a packet right after
+    # event C: the offset 0 packet of B's end-of-event word; a packet right after
     set_c = set_b.copy()
-    set_c.write_packet(model.packet_word(0x42, 1, 0x55))
     set_c.write_packet(model.packet_word(model.RADIUS_OFFSET, 0, 0x21))
     stim.word(eoe_b + 1, model.packet_word(model.RADIUS_OFFSET, 16, 0x31))
     words = maker.cells(set_c, [(60, 20), (60, 21), (61, 20)])
@@ -1084,12 +1099,15 @@ def case_config():
     stim.word(eoe_c + 10, model.packet_word(model.D0_CUT, 0, 0x41))
     stim.word(eoe_c + 11, model.packet_word(model.D0_CUT, 300, 0x42))
     stim.word(eoe_c + 12, model.packet_word(0x07, 5, 0x43))
+    stim.word(eoe_c + 13, model.packet_word(0x42, 1, 0x55))
     eoe_d = eoe_c + model.EVENT_PERIOD
     stim.lone_eoe(eoe_d)
 
-    # event E: the later D0_CUT packet with its tag, error from address 7
+    # event E: the later D0_CUT packet with its tag, error from addresses 7 and 0x42, so its
+    # cluster is not accepted
     set_e = set_d.copy()
     set_e.write_packet(model.packet_word(model.D0_CUT, 300, 0x42))
+    set_e.write_packet(model.packet_word(0x42, 1, 0x55))
     words = maker.cells(set_e, [(90, 5), (90, 6), (91, 7), (92, 7)])
     words.append(maker.prompt(set_e, 11))
     stim.words(eoe_d + 1, words)
@@ -1156,11 +1174,15 @@ def case_config():
                  and a["config_error"] == 0, "event A keeps the defaults")
     case.require(b["tag"] == 0x13 and b["accepted"] == 1 and b["lead_tracks"] == 2,
                  "later packet to one address wins, with its tag")
-    case.require(c["config_error"] == 1 and c["tag"] == 0x21 and c["lead_radius"] == 20,
-                 "packet in the end-of-event word used from the next event, unknown address flagged")
+    case.require(c["config_error"] == 0 and c["tag"] == 0x21 and c["lead_radius"] == 20,
+                 "packet in the end-of-event word used from the next event")
     case.require(d["config_error"] == 0 and d["tag"] == 0x31 and d["lead_tracks"] == 3 and d["lead_radius"] == 21,
                  "packet in the word after the end-of-event used from the event after next")
-    case.require(e["config_error"] == 1 and e["tag"] == 0x42 and e["tracks"] == 5, "address 7 sets config_error")
+    case.require(e["config_error"] == 1 and e["tag"] == 0x42 and e["tracks"] == 5,
+                 "addresses 7 and 0x42 set config_error and write no tag")
+    open_e = model.unpack_word(word_without_error(case.record(eoe_e)))
+    case.require(cluster_fields(case.record(eoe_e).word) == 0 and open_e["accepted"] == 1
+                 and open_e["lead_tracks"] == 4, "event E's cluster is not accepted under the error bit")
     case.require(f["config_error"] == 0, "error bit cleared by the copy")
 
     record_g = case.record(eoe_g)
@@ -1530,7 +1552,7 @@ def case_errors():
     stim = case.stimulus
     config = directed_config()
     first = directed_start(case)
-    slots = event_slots(first + model.EVENT_PERIOD, 7)
+    slots = event_slots(first + model.EVENT_PERIOD, 13)
 
     # event 0: early end-of-event with a word, then a lone early one
     words = maker.cells(config, [(30, 4), (30, 5), (31, 5)])
@@ -1570,10 +1592,41 @@ def case_errors():
     stim.words(slots[4] + 1, words)
     stim.lone_eoe(slots[5])
 
-    # event 6: end-of-event one cycle early, then the real slot
+    # event 6: end-of-event one cycle early, then the real slot; threshold 1 and a packet to
+    # address 0x80 for event 7
     stim.word(slots[5] + 1, maker.cell(config, 5, 5))
+    stim.word(slots[5] + 2, model.packet_word(model.TRACK_THRESHOLD, 1, 0x60))
+    stim.word(slots[5] + 3, model.packet_word(0x80, 1, 0x61))
     stim.lone_eoe(slots[6] - 1)
     stim.lone_eoe(slots[6])
+
+    # events 7 to 12: three events whose set carries the error bit, each followed by an event
+    # with the same track words and a clean set. Between them the errored events would set
+    # every bit of accepted, lead_tracks, lead_radius and lead_row that an event can set.
+    def singles(count):
+        return [(10 + 2 * index, (7 * index) % 32) for index in range(count)]
+
+    error_cells = [
+        # 46 single tracks and a 67-track cluster in row 255
+        singles(46) + [(255, 9, 1)] + [(255, radius, 3) for radius in range(10, 32)],
+        # 47 single tracks and a 60-track block in rows 200 and 201: 48 clusters
+        singles(47) + [(row, radius, 3) for row in (200, 201) for radius in range(5, 15)],
+        # 128 tracks in one column in radius bin 31 from row 170
+        [(170, 31, 2)] + [(row, 31, 3) for row in range(171, 213)],
+    ]
+    unknown_addresses = [0xFF, 0x08]
+    error_words = []
+    for index, cells in enumerate(error_cells):
+        words = maker.cells(config, cells)
+        case.rng.shuffle(words)
+        error_words.append(words)
+        errored, clean = 7 + 2 * index, 8 + 2 * index
+        stim.words(slots[errored - 1] + 1, words)
+        stim.lone_eoe(slots[errored])
+        end = stim.words(slots[clean - 1] + 1, words)
+        if index < len(unknown_addresses):
+            stim.word(end, model.packet_word(unknown_addresses[index], 1, 0x62 + index))
+        stim.lone_eoe(slots[clean])
     case.run()
 
     fields = [case.fields(eoe) for eoe in slots]
@@ -1590,6 +1643,31 @@ def case_errors():
                  "out-of-grid and low-quality tracks counted in tracks only")
     case.require(fields[5]["accepted"] == 4, "rows 0 and 255 not adjacent")
     case.require(fields[6]["early_eoe"] == 1 and fields[6]["tracks"] == 1, "end-of-event one cycle early")
+
+    reached = 0
+    for index, words in enumerate(error_words):
+        errored, clean = case.record(slots[7 + 2 * index]), case.record(slots[8 + 2 * index])
+        opened = word_without_error(errored)
+        reached |= cluster_fields(opened)
+        name = f"events {7 + 2 * index} and {8 + 2 * index}"
+        case.require(errored.event.config.error == 1 and clean.event.config.error == 0
+                     and errored.event.track_words == clean.event.track_words == words,
+                     f"{name}: same track words, the first under a set with the error bit")
+        case.require(cluster_fields(errored.word) == 0
+                     and errored.word == (opened & ~CLUSTER_FIELDS) | (1 << 55),
+                     f"{name}: the errored event accepts no cluster, every other field kept")
+        case.require(cluster_fields(opened) != 0 and clean.word == opened + (1 << 56),
+                     f"{name}: the clean event sends the cluster fields, event number one higher")
+        case.require(not (errored.clustering.drain_error or errored.clustering.trace.overflow
+                          or errored.event.track_cap), f"{name}: no other flag")
+    opened = [model.unpack_word(word_without_error(case.record(slots[eoe]))) for eoe in (7, 9, 11)]
+    case.require(opened[0]["accepted"] == 47 and opened[0]["lead_row"] == 255 and opened[0]["lead_tracks"] == 67,
+                 "47 clusters, the leading one in row 255 with 67 tracks")
+    case.require(opened[1]["accepted"] == 48 and opened[1]["lead_tracks"] == 60, "48 clusters, 60 tracks")
+    case.require(opened[2]["accepted"] == 1 and opened[2]["lead_tracks"] == 128 and opened[2]["lead_radius"] == 31,
+                 "one cluster of 128 tracks in radius bin 31")
+    case.require(reached == CLUSTER_BITS_REACHABLE,
+                 f"every bit of the cluster fields but bit 6 set in an errored event's word, {reached:07x}")
     return case
 
 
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
diff --git a/tests/cases/config.expect.hex b/tests/cases/config.expect.hex
index 2cd6dcb..63644f3 100644
--- a/tests/cases/config.expect.hex
+++ b/tests/cases/config.expect.hex
@@ -2,9 +2,9 @@
 000000000000000000000008
 000001ec0000104001e60201
 0000036a0100102131e10101
-000004e80280104213ca0201
+000004e80200104213ca0201
 000006660300103313ca8181
-000007e40480105425a30201
+000007e40480105420000000
 000009620500000420000000
 00000ae00600204421418102
 00000c5e07004085464a0103
diff --git a/tests/cases/config.stim.hex b/tests/cases/config.stim.hex
index 4cbdd7e..44969ad 100644
--- a/tests/cases/config.stim.hex
+++ b/tests/cases/config.stim.hex
@@ -16,7 +16,6 @@
 000008e700000000000501cb1dc30479
 000008f6000000000005fea61e9b0614
 00000906000000000002fe8b1ef105c0
-00000916400000000000000055420001
 000020c7400000000000000021030000
 000020d6400000000000000031030010
 000020e600000000000d02833c9601e2
@@ -29,6 +28,7 @@
 00003946400000000000000041010000
 0000395640000000000000004201012c
 00003966400000000000000043070005
+00003976400000000000000055420001
 00005085000000000000000000000000
 0000509600000000000b02a75a2bff80
 000050a6000000000005fd2f5c03067a
diff --git a/tests/cases/errors.expect.hex b/tests/cases/errors.expect.hex
index 2e5a1bb..ff6700c 100644
--- a/tests/cases/errors.expect.hex
+++ b/tests/cases/errors.expect.hex
@@ -1,5 +1,5 @@
 // generated by model/gen_cases.py, do not edit
-000000000000000000000008
+00000000000000000000000e
 000001e70000000000000000
 000003650120104011e28201
 000004e30210180013c1c001
@@ -8,3 +8,9 @@
 0000095d0500119300c68101
 00000adb0600407300000104
 00000c590720101300528081
+00000dd70882f71600000000
+00000f550902f7160ffa21af
+000010d30a8306b600000000
+000012510b0306b60c849e30
+000013cf0c80180600000000
+0000154d0d0018060aafc001
diff --git a/tests/cases/errors.stim.hex b/tests/cases/errors.stim.hex
index f97011b..3523d7f 100644
--- a/tests/cases/errors.stim.hex
+++ b/tests/cases/errors.stim.hex
@@ -1,5 +1,5 @@
 // generated by model/gen_cases.py, do not edit
-00000c690000000000000000000000be
+0000155d000000000000000000000380
 00000000000000000000000000000000
 00000010000000000000000000000000
 00000020000000000000000000000000
@@ -188,5 +188,711 @@
 0000806600000000000204d2feaa03ca
 000097d5000000000000000000000000
 000097e600000000000efe42068d07ba
+000097f6400000000000000060050001
+00009806400000000000000061800001
 0000afa5000000000000000000000000
 0000afb5000000000000000000000000
+0000afc600000000000bfc4a4f55fc10
+0000afd6000000000006037efe5e0319
+0000afe600000000000ffc82369a0837
+0000aff6000000000003fb90fe9bfc5f
+0000b006000000000008fee649fcfe1e
+0000b01600000000000b025755db0297
+0000b026000000000003fd4effc703f5
+0000b0360000000000040423fd1e08cd
+0000b0460000000000050345fde80786
+0000b05600000000000303f0fdba08d7
+0000b066000000000001fd9cfeecff35
+0000b07600000000000bfbc34b0a0a1e
+0000b086000000000008fda8ff71003f
+0000b09600000000000cfb71fde2f922
+0000b0a600000000000afb035d1002a1
+0000b0b600000000000f0251ffcefaef
+0000b0c6000000000006fe9755af089f
+0000b0d6000000000001fc8afdcaf849
+0000b0e600000000000604dcffd6fe00
+0000b0f6000000000007013d37cf0ad4
+0000b10600000000000b02813339fb37
+0000b116000000000001fd75ff6bffe9
+0000b126000000000008038760610767
+0000b13600000000000c02551760fab3
+0000b146000000000002fb0a1ddb0384
+0000b15600000000000dfcdffff501d0
+0000b166000000000009fbd0fdc2f80d
+0000b176000000000008fc5bff0efd2c
+0000b186000000000009fd90fe77f913
+0000b196000000000001fc7520cbf791
+0000b1a6000000000004fea82652032e
+0000b1b6000000000004fb942368fa55
+0000b1c600000000000cfefb0a66f994
+0000b1d6000000000002030cfe240578
+0000b1e600000000000f0490fed900e8
+0000b1f600000000000e0347feee041f
+0000b206000000000006fd75fee7fb5c
+0000b216000000000003fd19fe88fc7a
+0000b22600000000000dfb6455490851
+0000b2360000000000070399fe75026b
+0000b2460000000000050441fd59096e
+0000b256000000000002023b28740382
+0000b26600000000000f028dff040062
+0000b276000000000007fb513dc2f748
+0000b286000000000004fb56fd2ff6eb
+0000b29600000000000efd5b60a6feae
+0000b2a6000000000005fd1d3c02ff7c
+0000b2b600000000000303eefdd40648
+0000b2c6000000000008045bff4f0228
+0000b2d600000000000ffb9bfccff764
+0000b2e600000000000afb94659d02dc
+0000b2f600000000000afc3efd0cf71a
+0000b30600000000000e0408fe30056e
+0000b3160000000000050330ffdefbdb
+0000b32600000000000404aefc950b96
+0000b33600000000000e02aaff17010f
+0000b34600000000000202c74e94fd2f
+0000b35600000000000efb7ffefcfcf5
+0000b366000000000005033bfdeb065e
+0000b3760000000000050477fe8504ec
+0000b386000000000001fe1e0ac2f468
+0000b396000000000006fcab453efb57
+0000b3a600000000000d03eefcf80b6d
+0000b3b6000000000008fd9543a6f955
+0000b3c6000000000005038dfde70681
+0000b3d600000000000b041fff0c0071
+0000b3e6000000000003fcecffc2ff5e
+0000b3f600000000000cfba33353f61c
+0000b406000000000009fc5910e60069
+0000b41600000000000501d25dcd0537
+0000b426000000000005fe87157f08b9
+0000b43600000000000a02c9fde40895
+0000b44600000000000b03c0fca90ad6
+0000b45600000000000604e4fe5d0525
+0000b4660000000000010403ff7a01f4
+0000b476000000000008fd39fe3cfadf
+0000b48600000000000d03e52db1f959
+0000b49600000000000c04ecfdec0654
+0000b4a600000000000d03c5fec303e6
+0000b4b600000000000704cafecf03b1
+0000b4c6000000000002fcb0fceaf511
+0000b4d600000000000d033e598efbc7
+0000b4e6000000000006fd1affe604b1
+0000b4f600000000000603082c57f8dd
+0000b50600000000000402aa1f8f04d5
+0000b51600000000000404c53075f7c3
+0000b52600000000000dfcd518b6000a
+0000b536000000000005fdf639fcfb8e
+0000b54600000000000a0494101c076b
+0000b55600000000000801c01e580361
+0000b56600000000000efe1e4ddf0b2e
+0000b57600000000000efd3e0efe002c
+0000b58600000000000d036afe99053b
+0000b596000000000007fc74febdfdf4
+0000b5a600000000000bfda8ff6cfd05
+0000b5b60000000000010183438cf678
+0000b5c600000000000efb0bfe0cfb8c
+0000b5d600000000000f0432ffa10034
+0000b5e600000000000702c7ffb0ff88
+0000b5f6000000000002fc303e96ff0c
+0000b606000000000006fc41fd8ef8fe
+0000b616000000000009027dff290296
+0000b626000000000007041d1d58f59c
+0000b63600000000000b02abfeb5043d
+0000b646000000000006fbbdffe500a2
+0000b65600000000000603a4fff6fc91
+0000b66600000000000d023dff4bfe5b
+0000b676000000000007fd13fedafa3b
+0000b68600000000000c031ffe640494
+0000b69600000000000d04bffcb20b00
+0000b6a6000000000006fe543013004f
+0000b6b600000000000904c4fd9c05eb
+0000b6c6000000000009fbeb592cf978
+0000c795000000000000000000000000
+0000c7a600000000000bfc4a4f55fc10
+0000c7b6000000000006037efe5e0319
+0000c7c600000000000ffc82369a0837
+0000c7d6000000000003fb90fe9bfc5f
+0000c7e6000000000008fee649fcfe1e
+0000c7f600000000000b025755db0297
+0000c806000000000003fd4effc703f5
+0000c8160000000000040423fd1e08cd
+0000c8260000000000050345fde80786
+0000c83600000000000303f0fdba08d7
+0000c846000000000001fd9cfeecff35
+0000c85600000000000bfbc34b0a0a1e
+0000c866000000000008fda8ff71003f
+0000c87600000000000cfb71fde2f922
+0000c88600000000000afb035d1002a1
+0000c89600000000000f0251ffcefaef
+0000c8a6000000000006fe9755af089f
+0000c8b6000000000001fc8afdcaf849
+0000c8c600000000000604dcffd6fe00
+0000c8d6000000000007013d37cf0ad4
+0000c8e600000000000b02813339fb37
+0000c8f6000000000001fd75ff6bffe9
+0000c906000000000008038760610767
+0000c91600000000000c02551760fab3
+0000c926000000000002fb0a1ddb0384
+0000c93600000000000dfcdffff501d0
+0000c946000000000009fbd0fdc2f80d
+0000c956000000000008fc5bff0efd2c
+0000c966000000000009fd90fe77f913
+0000c976000000000001fc7520cbf791
+0000c986000000000004fea82652032e
+0000c996000000000004fb942368fa55
+0000c9a600000000000cfefb0a66f994
+0000c9b6000000000002030cfe240578
+0000c9c600000000000f0490fed900e8
+0000c9d600000000000e0347feee041f
+0000c9e6000000000006fd75fee7fb5c
+0000c9f6000000000003fd19fe88fc7a
+0000ca0600000000000dfb6455490851
+0000ca160000000000070399fe75026b
+0000ca260000000000050441fd59096e
+0000ca36000000000002023b28740382
+0000ca4600000000000f028dff040062
+0000ca56000000000007fb513dc2f748
+0000ca66000000000004fb56fd2ff6eb
+0000ca7600000000000efd5b60a6feae
+0000ca86000000000005fd1d3c02ff7c
+0000ca9600000000000303eefdd40648
+0000caa6000000000008045bff4f0228
+0000cab600000000000ffb9bfccff764
+0000cac600000000000afb94659d02dc
+0000cad600000000000afc3efd0cf71a
+0000cae600000000000e0408fe30056e
+0000caf60000000000050330ffdefbdb
+0000cb0600000000000404aefc950b96
+0000cb1600000000000e02aaff17010f
+0000cb2600000000000202c74e94fd2f
+0000cb3600000000000efb7ffefcfcf5
+0000cb46000000000005033bfdeb065e
+0000cb560000000000050477fe8504ec
+0000cb66000000000001fe1e0ac2f468
+0000cb76000000000006fcab453efb57
+0000cb8600000000000d03eefcf80b6d
+0000cb96000000000008fd9543a6f955
+0000cba6000000000005038dfde70681
+0000cbb600000000000b041fff0c0071
+0000cbc6000000000003fcecffc2ff5e
+0000cbd600000000000cfba33353f61c
+0000cbe6000000000009fc5910e60069
+0000cbf600000000000501d25dcd0537
+0000cc06000000000005fe87157f08b9
+0000cc1600000000000a02c9fde40895
+0000cc2600000000000b03c0fca90ad6
+0000cc3600000000000604e4fe5d0525
+0000cc460000000000010403ff7a01f4
+0000cc56000000000008fd39fe3cfadf
+0000cc6600000000000d03e52db1f959
+0000cc7600000000000c04ecfdec0654
+0000cc8600000000000d03c5fec303e6
+0000cc9600000000000704cafecf03b1
+0000cca6000000000002fcb0fceaf511
+0000ccb600000000000d033e598efbc7
+0000ccc6000000000006fd1affe604b1
+0000ccd600000000000603082c57f8dd
+0000cce600000000000402aa1f8f04d5
+0000ccf600000000000404c53075f7c3
+0000cd0600000000000dfcd518b6000a
+0000cd16000000000005fdf639fcfb8e
+0000cd2600000000000a0494101c076b
+0000cd3600000000000801c01e580361
+0000cd4600000000000efe1e4ddf0b2e
+0000cd5600000000000efd3e0efe002c
+0000cd6600000000000d036afe99053b
+0000cd76000000000007fc74febdfdf4
+0000cd8600000000000bfda8ff6cfd05
+0000cd960000000000010183438cf678
+0000cda600000000000efb0bfe0cfb8c
+0000cdb600000000000f0432ffa10034
+0000cdc600000000000702c7ffb0ff88
+0000cdd6000000000002fc303e96ff0c
+0000cde6000000000006fc41fd8ef8fe
+0000cdf6000000000009027dff290296
+0000ce06000000000007041d1d58f59c
+0000ce1600000000000b02abfeb5043d
+0000ce26000000000006fbbdffe500a2
+0000ce3600000000000603a4fff6fc91
+0000ce4600000000000d023dff4bfe5b
+0000ce56000000000007fd13fedafa3b
+0000ce6600000000000c031ffe640494
+0000ce7600000000000d04bffcb20b00
+0000ce86000000000006fe543013004f
+0000ce9600000000000904c4fd9c05eb
+0000cea6000000000009fbeb592cf978
+0000ceb6400000000000000062ff0001
+0000df75000000000000000000000000
+0000df86000000000005fd40c734f8db
+0000df9600000000000101ebca5ef96f
+0000dfa600000000000501ccc88304d2
+0000dfb600000000000efe8b5369f60e
+0000dfc600000000000c01c1c8d4071c
+0000dfd600000000000ffd7931e9fe24
+0000dfe6000000000007042b458c0a19
+0000dff600000000000b033417700452
+0000e00600000000000c0255c7d90883
+0000e016000000000009020bc9d9ffc6
+0000e026000000000002fd4fca9a090e
+0000e03600000000000dfd5a21df0560
+0000e04600000000000e010a09d40a43
+0000e05600000000000601f8c9c80004
+0000e06600000000000efe12c86efb62
+0000e07600000000000dfe3ac9d30940
+0000e08600000000000c03bb4ebe0797
+0000e096000000000002fe55c876f6af
+0000e0a6000000000006fddec83ff6f2
+0000e0b60000000000020228c79a0560
+0000e0c600000000000e027e442100ec
+0000e0d600000000000bfbf31cd909ee
+0000e0e600000000000dfd32caed06ea
+0000e0f600000000000efde13a32fd7d
+0000e10600000000000afed13789f4d6
+0000e11600000000000f015a26d3f814
+0000e1260000000000040214c8d0fb8a
+0000e136000000000005fe42c82b00d6
+0000e146000000000001fbef5b750528
+0000e15600000000000f030d2ba3f887
+0000e16600000000000803ba130ef531
+0000e17600000000000a01a4c9b8ff47
+0000e186000000000009fe3e5fd608f1
+0000e19600000000000102bccb09f652
+0000e1a600000000000601e0c86bfd78
+0000e1b600000000000c0262cb60f663
+0000e1c60000000000070234c985fc55
+0000e1d6000000000005fe331dcdf685
+0000e1e60000000000090277c986020d
+0000e1f600000000000902fc3b7c041d
+0000e206000000000006fc702159f8a8
+0000e21600000000000a0389643afa5c
+0000e22600000000000f04656531fe44
+0000e2360000000000050207c8c90683
+0000e246000000000008fdc1c90f002b
+0000e256000000000009025cca91fa13
+0000e26600000000000d020ac74c0a28
+0000e276000000000006fd42c95c0765
+0000e28600000000000a048f11380630
+0000e296000000000005fdabc95f035c
+0000e2a6000000000009fe35c78ef710
+0000e2b6000000000001017115a9f5e4
+0000e2c600000000000efd2c4d0ef73d
+0000e2d6000000000007fe79434a090a
+0000e2e600000000000a033357b501c0
+0000e2f600000000000a028bc992f95a
+0000e30600000000000a01b5c94c0223
+0000e31600000000000e024bca10f605
+0000e3260000000000070273c74d0af9
+0000e33600000000000afd42c818fef5
+0000e34600000000000dfdeac847fe8a
+0000e356000000000001fe150c35fee0
+0000e36600000000000204894fd70973
+0000e37600000000000cfd98c78bf45e
+0000e386000000000001025854de0948
+0000e39600000000000e01154a2303cd
+0000e3a6000000000009029dc9fefdf3
+0000e3b6000000000007fc1f2a2cf815
+0000e3c6000000000004022227020b21
+0000e3d6000000000007fdbd1491f48c
+0000e3e60000000000090281c8f303fb
+0000e3f6000000000008fd37c61cf469
+0000e406000000000008fcaf448ef48d
+0000e41600000000000701b42fa00795
+0000e4260000000000010293c8600356
+0000e43600000000000c01aec7f505df
+0000e44600000000000501f7c8c70056
+0000e45600000000000f03df3da802a9
+0000e466000000000006fb075d2d01cc
+0000e47600000000000f02abcbc6f4c5
+0000e48600000000000b01daca83fad3
+0000e49600000000000ffb3131e70a34
+0000e4a600000000000202a45e760b4d
+0000e4b600000000000e04a03fd50325
+0000e4c6000000000002fdc3c784f6e1
+0000e4d600000000000a023fc86efdba
+0000e4e600000000000903753489fe12
+0000e4f6000000000004fdadca14038d
+0000e506000000000009fb0e1d2e0138
+0000e51600000000000204443935f501
+0000e5260000000000020256c8530396
+0000e53600000000000e02dcc79208df
+0000e546000000000003fd84c83aff27
+0000e55600000000000e02d60f20feac
+0000e5660000000000010270c6c60a4d
+0000e576000000000002fe14c8d4f982
+0000e58600000000000301c1c902f8f7
+0000e59600000000000702d2cb6ef7de
+0000e5a600000000000efe59c7d9f5be
+0000e5b6000000000004047821cc0b27
+0000e5c6000000000006fd60c7e0fb93
+0000e5d6000000000001014865cc0894
+0000e5e6000000000008fe1e4ba5f97d
+0000e5f6000000000003029cc7500915
+0000e606000000000008fd27cac90a0e
+0000e616000000000004021fc95f02aa
+0000e626000000000002fd66cb650ac3
+0000f755000000000000000000000000
+0000f766000000000005fd40c734f8db
+0000f77600000000000101ebca5ef96f
+0000f78600000000000501ccc88304d2
+0000f79600000000000efe8b5369f60e
+0000f7a600000000000c01c1c8d4071c
+0000f7b600000000000ffd7931e9fe24
+0000f7c6000000000007042b458c0a19
+0000f7d600000000000b033417700452
+0000f7e600000000000c0255c7d90883
+0000f7f6000000000009020bc9d9ffc6
+0000f806000000000002fd4fca9a090e
+0000f81600000000000dfd5a21df0560
+0000f82600000000000e010a09d40a43
+0000f83600000000000601f8c9c80004
+0000f84600000000000efe12c86efb62
+0000f85600000000000dfe3ac9d30940
+0000f86600000000000c03bb4ebe0797
+0000f876000000000002fe55c876f6af
+0000f886000000000006fddec83ff6f2
+0000f8960000000000020228c79a0560
+0000f8a600000000000e027e442100ec
+0000f8b600000000000bfbf31cd909ee
+0000f8c600000000000dfd32caed06ea
+0000f8d600000000000efde13a32fd7d
+0000f8e600000000000afed13789f4d6
+0000f8f600000000000f015a26d3f814
+0000f9060000000000040214c8d0fb8a
+0000f916000000000005fe42c82b00d6
+0000f926000000000001fbef5b750528
+0000f93600000000000f030d2ba3f887
+0000f94600000000000803ba130ef531
+0000f95600000000000a01a4c9b8ff47
+0000f966000000000009fe3e5fd608f1
+0000f97600000000000102bccb09f652
+0000f98600000000000601e0c86bfd78
+0000f99600000000000c0262cb60f663
+0000f9a60000000000070234c985fc55
+0000f9b6000000000005fe331dcdf685
+0000f9c60000000000090277c986020d
+0000f9d600000000000902fc3b7c041d
+0000f9e6000000000006fc702159f8a8
+0000f9f600000000000a0389643afa5c
+0000fa0600000000000f04656531fe44
+0000fa160000000000050207c8c90683
+0000fa26000000000008fdc1c90f002b
+0000fa36000000000009025cca91fa13
+0000fa4600000000000d020ac74c0a28
+0000fa56000000000006fd42c95c0765
+0000fa6600000000000a048f11380630
+0000fa76000000000005fdabc95f035c
+0000fa86000000000009fe35c78ef710
+0000fa96000000000001017115a9f5e4
+0000faa600000000000efd2c4d0ef73d
+0000fab6000000000007fe79434a090a
+0000fac600000000000a033357b501c0
+0000fad600000000000a028bc992f95a
+0000fae600000000000a01b5c94c0223
+0000faf600000000000e024bca10f605
+0000fb060000000000070273c74d0af9
+0000fb1600000000000afd42c818fef5
+0000fb2600000000000dfdeac847fe8a
+0000fb36000000000001fe150c35fee0
+0000fb4600000000000204894fd70973
+0000fb5600000000000cfd98c78bf45e
+0000fb66000000000001025854de0948
+0000fb7600000000000e01154a2303cd
+0000fb86000000000009029dc9fefdf3
+0000fb96000000000007fc1f2a2cf815
+0000fba6000000000004022227020b21
+0000fbb6000000000007fdbd1491f48c
+0000fbc60000000000090281c8f303fb
+0000fbd6000000000008fd37c61cf469
+0000fbe6000000000008fcaf448ef48d
+0000fbf600000000000701b42fa00795
+0000fc060000000000010293c8600356
+0000fc1600000000000c01aec7f505df
+0000fc2600000000000501f7c8c70056
+0000fc3600000000000f03df3da802a9
+0000fc46000000000006fb075d2d01cc
+0000fc5600000000000f02abcbc6f4c5
+0000fc6600000000000b01daca83fad3
+0000fc7600000000000ffb3131e70a34
+0000fc8600000000000202a45e760b4d
+0000fc9600000000000e04a03fd50325
+0000fca6000000000002fdc3c784f6e1
+0000fcb600000000000a023fc86efdba
+0000fcc600000000000903753489fe12
+0000fcd6000000000004fdadca14038d
+0000fce6000000000009fb0e1d2e0138
+0000fcf600000000000204443935f501
+0000fd060000000000020256c8530396
+0000fd1600000000000e02dcc79208df
+0000fd26000000000003fd84c83aff27
+0000fd3600000000000e02d60f20feac
+0000fd460000000000010270c6c60a4d
+0000fd56000000000002fe14c8d4f982
+0000fd6600000000000301c1c902f8f7
+0000fd7600000000000702d2cb6ef7de
+0000fd8600000000000efe59c7d9f5be
+0000fd96000000000004047821cc0b27
+0000fda6000000000006fd60c7e0fb93
+0000fdb6000000000001014865cc0894
+0000fdc6000000000008fe1e4ba5f97d
+0000fdd6000000000003029cc7500915
+0000fde6000000000008fd27cac90a0e
+0000fdf6000000000004021fc95f02aa
+0000fe06000000000002fd66cb650ac3
+0000fe16400000000000000063080001
+00010f35000000000000000000000000
+00010f46000000000001fb1cc7eb09d3
+00010f5600000000000804fdba13ff4e
+00010f66000000000002fb0bad44f7cd
+00010f76000000000008fb1fb27bf553
+00010f86000000000005fb05c9e3f55e
+00010f9600000000000d04faa9df07f4
+00010fa600000000000304fec6860181
+00010fb600000000000d04ead69df9bd
+00010fc600000000000a04fdc3cc0833
+00010fd600000000000d04e2b39d01aa
+00010fe6000000000001fb14ce60fa58
+00010ff600000000000e04f1afb40317
+0001100600000000000704f6c147f7af
+00011016000000000004fb15c673f5f4
+00011026000000000001fb02aff50a48
+0001103600000000000c04ebbcb60825
+0001104600000000000504e5d022fac7
+0001105600000000000804fdb4200771
+0001106600000000000d04f7d1f0067d
+0001107600000000000904e7bece076f
+0001108600000000000efb0ed3f2fe67
+0001109600000000000afb07d3b900b6
+000110a600000000000ffb1dc3ccf952
+000110b600000000000cfb18c60df6bf
+000110c600000000000604f2cdf0fb8c
+000110d600000000000e04e4b6100947
+000110e600000000000404edbc9608c8
+000110f600000000000a04fcd1510343
+0001110600000000000604fcc97bf97f
+00011116000000000006fb0cb5effaf2
+00011126000000000002fb0fc38906e1
+0001113600000000000ffb0aca8a05d8
+0001114600000000000afb19cf0503c6
+0001115600000000000d04ebb0090a88
+00011166000000000009fb08cc4c041c
+0001117600000000000efb12b66e02a4
+0001118600000000000b04e2d17808b6
+0001119600000000000f04e0c162065a
+000111a600000000000304f8c374fcfb
+000111b6000000000001fb16cf60f778
+000111c600000000000cfb11a7e9f5ef
+000111d600000000000c04ebaa7cfff6
+000111e6000000000006fb10cd40f7ab
+000111f600000000000f04f4bc65f86d
+0001120600000000000504e7ace3fc7e
+0001121600000000000904f0b4a4062b
+0001122600000000000ffb01cf19fe21
+0001123600000000000a04ebc660fc8a
+00011246000000000007fb0cb802fb1c
+0001125600000000000404f8b092fcea
+00011266000000000006fb1baad4f701
+0001127600000000000704eaaeae0a80
+00011286000000000006fb1db82507e6
+0001129600000000000704e9b7d4ff98
+000112a600000000000e04e0bdae0623
+000112b6000000000001fb16ab17f5df
+000112c6000000000005fb1fb76dfaf4
+000112d6000000000004fb0ac50004c9
+000112e600000000000cfb03b1d6fab6
+000112f600000000000bfb03cfcbfd7b
+0001130600000000000904f4c03e0515
+00011316000000000009fb20be750673
+0001132600000000000cfb20c10709df
+0001133600000000000dfb03b908f7fd
+00011346000000000003fb06c8f50295
+00011356000000000005fb10cfe80116
+00011366000000000008fb0dbe230862
+00011376000000000001fb08b12e02f0
+0001138600000000000404eeab0301b0
+00011396000000000008fb05b30501d1
+000113a6000000000003fb0aca22f9ec
+000113b6000000000006fb06aa66f612
+000113c600000000000304fea8c60ba6
+000113d600000000000704e2bd86f780
+000113e600000000000304e6b609080f
+000113f6000000000004fb1bbe2bf870
+00011406000000000009fb02c553f7e8
+00011416000000000002fb1ed27cfeab
+00011426000000000008fb15c6f407a3
+0001143600000000000904ebc85105df
+00011446000000000004fb18b446099f
+0001145600000000000c04e6ce7c0174
+0001146600000000000f04e8cd4f0945
+00011476000000000007fb1abfbcf764
+0001148600000000000c04e2b0a606a9
+0001149600000000000dfb1dd17dfb1f
+000114a6000000000007fb19ba3bfd9d
+000114b6000000000001fb1acc9c08d9
+000114c600000000000cfb01acc2060e
+000114d600000000000ffb15c9ae0791
+000114e600000000000d04ebcce7feac
+000114f600000000000efb0fc59cfde7
+00011506000000000004fb11cf6ff88b
+00011516000000000007fb0fbdc90251
+00011526000000000001fb0fb70c008a
+0001153600000000000c04edbc1105cb
+0001154600000000000afb1dbde7ff0f
+0001155600000000000804fcb6cd08b5
+0001156600000000000304f5bf2ef6d4
+0001157600000000000f04fbce100150
+0001158600000000000e04f1abda0962
+00011596000000000006fb0db3acfeb9
+000115a600000000000dfb1eb6bd0ba8
+000115b600000000000b04eecfd30abe
+000115c600000000000afb0cc2c1f844
+000115d6000000000005fb0cbcbe0481
+000115e600000000000afb0bbee5fa28
+000115f600000000000204e6b0e20572
+0001160600000000000b04f7c188fc03
+0001161600000000000dfb10cb8601b8
+00011626000000000001fb1ec73b0a9f
+0001163600000000000904e4c494f99d
+0001164600000000000ffb01ae3cfdfd
+00011656000000000006fb13c0ac099a
+0001166600000000000904efcd43f8dd
+00011676000000000002fb01ca8b0495
+00011686000000000002fb08ae9cf5c1
+00011696000000000004fb0dacfbfdff
+000116a6000000000002fb1cc904f93b
+000116b6000000000005fb19adf0fb42
+000116c600000000000ffb0fca74f592
+000116d6000000000005fb12af16fb04
+000116e600000000000efb08b952f6f7
+000116f6000000000007fb1eb3cffc25
+00011706000000000004fb02c592041f
+0001171600000000000d04eeb5c40490
+0001172600000000000804e6cd78f57a
+0001173600000000000ffb19ce56f453
+00012715000000000000000000000000
+00012726000000000001fb1cc7eb09d3
+0001273600000000000804fdba13ff4e
+00012746000000000002fb0bad44f7cd
+00012756000000000008fb1fb27bf553
+00012766000000000005fb05c9e3f55e
+0001277600000000000d04faa9df07f4
+0001278600000000000304fec6860181
+0001279600000000000d04ead69df9bd
+000127a600000000000a04fdc3cc0833
+000127b600000000000d04e2b39d01aa
+000127c6000000000001fb14ce60fa58
+000127d600000000000e04f1afb40317
+000127e600000000000704f6c147f7af
+000127f6000000000004fb15c673f5f4
+00012806000000000001fb02aff50a48
+0001281600000000000c04ebbcb60825
+0001282600000000000504e5d022fac7
+0001283600000000000804fdb4200771
+0001284600000000000d04f7d1f0067d
+0001285600000000000904e7bece076f
+0001286600000000000efb0ed3f2fe67
+0001287600000000000afb07d3b900b6
+0001288600000000000ffb1dc3ccf952
+0001289600000000000cfb18c60df6bf
+000128a600000000000604f2cdf0fb8c
+000128b600000000000e04e4b6100947
+000128c600000000000404edbc9608c8
+000128d600000000000a04fcd1510343
+000128e600000000000604fcc97bf97f
+000128f6000000000006fb0cb5effaf2
+00012906000000000002fb0fc38906e1
+0001291600000000000ffb0aca8a05d8
+0001292600000000000afb19cf0503c6
+0001293600000000000d04ebb0090a88
+00012946000000000009fb08cc4c041c
+0001295600000000000efb12b66e02a4
+0001296600000000000b04e2d17808b6
+0001297600000000000f04e0c162065a
+0001298600000000000304f8c374fcfb
+00012996000000000001fb16cf60f778
+000129a600000000000cfb11a7e9f5ef
+000129b600000000000c04ebaa7cfff6
+000129c6000000000006fb10cd40f7ab
+000129d600000000000f04f4bc65f86d
+000129e600000000000504e7ace3fc7e
+000129f600000000000904f0b4a4062b
+00012a0600000000000ffb01cf19fe21
+00012a1600000000000a04ebc660fc8a
+00012a26000000000007fb0cb802fb1c
+00012a3600000000000404f8b092fcea
+00012a46000000000006fb1baad4f701
+00012a5600000000000704eaaeae0a80
+00012a66000000000006fb1db82507e6
+00012a7600000000000704e9b7d4ff98
+00012a8600000000000e04e0bdae0623
+00012a96000000000001fb16ab17f5df
+00012aa6000000000005fb1fb76dfaf4
+00012ab6000000000004fb0ac50004c9
+00012ac600000000000cfb03b1d6fab6
+00012ad600000000000bfb03cfcbfd7b
+00012ae600000000000904f4c03e0515
+00012af6000000000009fb20be750673
+00012b0600000000000cfb20c10709df
+00012b1600000000000dfb03b908f7fd
+00012b26000000000003fb06c8f50295
+00012b36000000000005fb10cfe80116
+00012b46000000000008fb0dbe230862
+00012b56000000000001fb08b12e02f0
+00012b6600000000000404eeab0301b0
+00012b76000000000008fb05b30501d1
+00012b86000000000003fb0aca22f9ec
+00012b96000000000006fb06aa66f612
+00012ba600000000000304fea8c60ba6
+00012bb600000000000704e2bd86f780
+00012bc600000000000304e6b609080f
+00012bd6000000000004fb1bbe2bf870
+00012be6000000000009fb02c553f7e8
+00012bf6000000000002fb1ed27cfeab
+00012c06000000000008fb15c6f407a3
+00012c1600000000000904ebc85105df
+00012c26000000000004fb18b446099f
+00012c3600000000000c04e6ce7c0174
+00012c4600000000000f04e8cd4f0945
+00012c56000000000007fb1abfbcf764
+00012c6600000000000c04e2b0a606a9
+00012c7600000000000dfb1dd17dfb1f
+00012c86000000000007fb19ba3bfd9d
+00012c96000000000001fb1acc9c08d9
+00012ca600000000000cfb01acc2060e
+00012cb600000000000ffb15c9ae0791
+00012cc600000000000d04ebcce7feac
+00012cd600000000000efb0fc59cfde7
+00012ce6000000000004fb11cf6ff88b
+00012cf6000000000007fb0fbdc90251
+00012d06000000000001fb0fb70c008a
+00012d1600000000000c04edbc1105cb
+00012d2600000000000afb1dbde7ff0f
+00012d3600000000000804fcb6cd08b5
+00012d4600000000000304f5bf2ef6d4
+00012d5600000000000f04fbce100150
+00012d6600000000000e04f1abda0962
+00012d76000000000006fb0db3acfeb9
+00012d8600000000000dfb1eb6bd0ba8
+00012d9600000000000b04eecfd30abe
+00012da600000000000afb0cc2c1f844
+00012db6000000000005fb0cbcbe0481
+00012dc600000000000afb0bbee5fa28
+00012dd600000000000204e6b0e20572
+00012de600000000000b04f7c188fc03
+00012df600000000000dfb10cb8601b8
+00012e06000000000001fb1ec73b0a9f
+00012e1600000000000904e4c494f99d
+00012e2600000000000ffb01ae3cfdfd
+00012e36000000000006fb13c0ac099a
+00012e4600000000000904efcd43f8dd
+00012e56000000000002fb01ca8b0495
+00012e66000000000002fb08ae9cf5c1
+00012e76000000000004fb0dacfbfdff
+00012e86000000000002fb1cc904f93b
+00012e96000000000005fb19adf0fb42
+00012ea600000000000ffb0fca74f592
+00012eb6000000000005fb12af16fb04
+00012ec600000000000efb08b952f6f7
+00012ed6000000000007fb1eb3cffc25
+00012ee6000000000004fb02c592041f
+00012ef600000000000d04eeb5c40490
+00012f0600000000000804e6cd78f57a
+00012f1600000000000ffb19ce56f453
+00013ef5000000000000000000000000
diff --git a/tests/cases/random_1.expect.hex b/tests/cases/random_1.expect.hex
index 666f393..b34c8cd 100644
--- a/tests/cases/random_1.expect.hex
+++ b/tests/cases/random_1.expect.hex
@@ -1,8 +1,8 @@
 // generated by model/gen_cases.py, do not edit
 000000000000000000000006
 000002a300103800062d0181
-00000449018167220d010712
-000005c70280a45441438604
+000004490181672200000000
+000005c70280a45440000000
 0000074503011683c1768f84
 000008eb040152f453078301
 00000a69052137c6df610789
diff --git a/tests/cases/random_3.expect.hex b/tests/cases/random_3.expect.hex
index 229a543..79c1033 100644
--- a/tests/cases/random_3.expect.hex
+++ b/tests/cases/random_3.expect.hex
@@ -4,5 +4,5 @@
 000003f201017805faf78289
 0000057502a15343f0000000
 000006f30300a1b4e0000000
-0000087104a06497b7e10d03
-00000a1705a0a67d4fb38d06
+0000087104a06497b0000000
+00000a1705a0a67d40000000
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
