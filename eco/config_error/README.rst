ECO config_error: no cluster accepted under a configuration error
=================================================================

A late change of function, to be released as 1.3 by a metal-only ECO. The
patch is applied to an exported copy of the tree. It applies at bf4452e, the
base commit of release 1.2, and main carries the change in its own RTL, model,
specification and vectors since e14aa59, so the ECO targets must be run from a
checkout of bf4452e.

The change
----------

An event whose configuration set carries the configuration-error bit accepts
no cluster. In its trigger word, ``accepted``, ``lead_tracks``,
``lead_radius`` and ``lead_row`` are zero. Every other field stays as it is,
``config_error`` included.

Reason: a set that took a packet to an unknown address may not be the set
that run control meant to load, and a trigger should not fire on it.

In the output register, the next state of ``trig_data[27:0]`` at a loaded
word is the word's bits 27 to 0 AND NOT ``config_error``. Every other bit of
the register, and every other register, is unchanged.

What the patch touches
----------------------

``function.patch`` is one diff against main's commit 10d8291. It touches:

* The interface specification (Interface of the displaced-track clustering
  engine), sections Trigger word and Errors: the rows of the four fields and
  of a packet to an unknown address, and a paragraph under the trigger word
  table that states the rule.
* ``model/dtc_model.py``: ``trigger_word`` sends no accepted cluster and no
  leading cluster when the event's set carries the error bit.
* ``tests/test_model.py``: ``test_config_error_accepts_no_cluster`` runs an
  event under a set with the error bit and the same tracks under a clean set,
  and compares the two words bit by bit. It fails on release 1.2's model and
  passes on the changed one.
* ``rtl/dtc_output.sv``: the loaded word takes
  ``config_error ? 28'd0 : {lead_row, lead_radius, lead_tracks, accepted}``
  in place of those four fields. Nothing else in the RTL changes.
* ``model/gen_cases.py`` and the vectors it writes in ``tests/cases``:

  - ``errors`` gains events 7 to 12, 5,469 cycles instead of 3,177. Events 7,
    9 and 11 run under sets with the error bit (packets to addresses 0x80,
    0xFF and 0x08), and events 8, 10 and 12 repeat their track words under
    clean sets. Without the rule the three errored events would send 47
    clusters led by a 67-track cluster in row 255, 48 clusters led by 60
    tracks, and one 128-track cluster in radius bin 31. Between them that sets
    every bit of the four fields that an event can set, all but bit 6 of
    ``accepted``, which needs 64 clusters. A gate missing on any one bit
    fails the run.
  - ``config``: the packet to address 0x42 moves from event B to event D.
    Event C's set is then clean, so its leading radius still shows the offset
    packet taken in B's end-of-event word. Event E's set carries the error
    bit, and E sends no cluster.
  - ``random_1`` and ``random_3``: two events in each run under a set with the
    error bit. Their words change; the stimulus does not.

The bench itself is unchanged and still has twelve runs. The workload run,
which gives the recorded cycle count, is unchanged.

Applying and running
--------------------

From the repository's root, with an output folder outside the repository::

    eco/apply.sh config_error /var/cache/eco/config_error
    cd /var/cache/eco/config_error

``eco/apply.sh NAME OUT`` empties OUT, exports the committed tree (HEAD) into
it and applies that tree's ``eco/NAME/*.patch`` in name order with
``git apply``. It stops at the first patch that does not apply whole, and
refuses an OUT that holds the repository or lies inside it outside ``build/``.

In the copy, the model tests::

    python3 -m pytest -q tests/test_model.py

The vectors, which must come out byte for byte as the patch has them::

    sha256sum tests/cases/* > /tmp/cases.sha
    python3 model/gen_cases.py > /tmp/gen_cases.log
    sha256sum --quiet -c /tmp/cases.sha

The bench, on the changed RTL, with its design checks::

    signoff run signoff/dtc_engine.toml --only design,bench --out /var/cache/eco/signoff -j 4

It ends ``SIGNOFF PARTIAL`` with design and bench passing. With
``rtl/dtc_output.sv`` restored from bf4452e, the errors, config, random_1 and
random_3 runs fail on the four cleared fields.

Layout
------

The change is made in metal alone on the base layers of release 1.2, with
spare cells. Every bit of the output register is loaded through an
``OA211x2`` whose output is ``(A1 + A2) B C``: A1 is the inverted
``release_word``, A2 the word's bit, C the held value and B the synchronous
reset. Holding B low clears the bit, so the rule needs no gate on the 28
data bits. The B pins of bits 0 to 27 leave the reset nets for one new net,
driven by a spare ``AND2x2`` of the reset and a spare ``NAND2x1`` of
``release_word`` and ``event_config_error``. When a word with the error bit
is loaded, the four fields load 0. Otherwise the register behaves as before,
since B is the reset whenever the error bit or ``release_word`` is low.

``spares.eco`` names the two spares, the 28 pins that are cut, and every
connection. ``make eco-metal`` applies it to the base build's final database
(``flow/eco_metal.tcl``). The stage adds, removes, moves, resizes and swaps
no cell. It routes again only the nets whose pins changed, at global and then
detailed route, and then writes the GDS, the views and a slack report of the
paths behind the changed pins, in the base and after the change.

Running the rehearsal
---------------------

On a finished base build (``make signoff``, or at least its GDS and views)::

    make eco-rehearsal ECO=config_error

It runs, in order:

* ``make eco-source``: the copy of the tree with ``function.patch`` in
  ``build/eco/config_error/source``.
* ``make eco-synth``: synthesis of the changed RTL in the copy, into
  ``build/eco/config_error/1_synth.v``.
* ``make eco-metal``: the spare patch, routed on ``build/dtc_engine``'s final
  database, then the GDS, the views and the slack report.
* ``make eco-signoff``: ``signoff run eco/config_error/signoff.toml`` from the
  copy, and ``make check-base`` against the base.

``signoff.toml`` includes the block's configuration and limits and adds a
[frozen] table, which holds ports, pins, outline, placement, base layers and
the clock tree to the base. The copy's ``signoff/pending`` comes from
``pending.patch`` and lists the checks that fail on the ECO by design.
