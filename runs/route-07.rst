route-07: release 1.2, the trigger-edge fit repair and the software trigger laid out afresh
==========================================================================================

Release 1.1 as handed off dropped the sample taken at the trigger edge
whenever that sample fitted into the local FIFO only beside the trigger record.
In ``probe_compress`` the fit check was

::

   fits_by_need[n] = used + trig_b + n <= SampleEntries + local_pop

so a trigger record written in the same cycle was counted against the 15
sample entries, although it goes into the reserved sixteenth. The fit check
now leaves ``trig_b`` out, and the entry count (``used_after``) keeps it. The
reference model had the same cause (``room - len(words) - 1`` with the trigger
record already in ``words``), and it wrote the trigger record after the sample
of its own ``trig_in`` cycle, where the RTL writes it ahead of that sample. Both
are mended in the model too.

Because the repair comes from a failing test and was not asked for as an ECO,
the RTL was synthesized again and laid out through the whole flow on the
frozen outline, with the release 1.1 software trigger in the RTL. Two targets
were brought back to the requirements in the same layout: the reserved M7 band
is sized from the die, and the four-state simulation runs the delivered
``DESKEW_DEPTH``.

The test
--------

``model/gen_cases.py`` writes two new cases, ``probe_trigger_key`` and
``probe_trigger_sample``, with the ring words that the model writes for them.
Every line is valid and changes all eight probe words, so the local FIFO fills
by one word a cycle. The generator puts ``trig_in`` on the first line at which
the trigger record and that line's records fill the room exactly: line 15,
whose sample is an overflow record and a key (three words), and line 12, whose
sample is a two-word sample record. The ``trigger`` bench run replays both with
``POST_COUNT`` = 3 and the far end sending no trace, and compares the ring word
by word with the model.

The ``trigger`` run, Verilator, seed 1, on the RTL with the old fit check
(the rest of the RTL as now):

::

   trigger_fit, key: ring word 27 (trigger record + 1) is 48000c00000000000000000000000000, the model writes 48000800000000000000000000000000
   trigger_fit, key: ring word 28 (trigger record + 2) is 44000013287f203ef8e9b0e192150400, the model writes 4400001326bc7ff697868b300a106400
   trigger_fit, key: ring word 29 (trigger record + 3) is 89c9e344ee6920000000000000000000, the model writes 9d1a9df9c3c3e0000000000000000000
   trigger_fit, sample: ring word 25 (trigger record + 1) is 48000800000000000000000000000000, the model writes 43fc0005aca01979a57b02b21a52f21c
   [trigger] 6 failures
   BENCH FAIL

That is the overflow record with count 3 and the key of a later sample where
the model writes count 2 and the key of the trigger edge, and in the second
capture an overflow record where the model writes the sample. On the mended
RTL the same run gives

::

   [trigger] edge 95961: trigger_fit, key: trig_in at edge 88348, 30 ring words, 0 differ from the model
   [trigger] edge 103291: trigger_fit, sample: trig_in at edge 96155, 28 ring words, 0 differ from the model
   BENCH PASS

and all twelve bench runs of ``design.json`` passed in Verilator on the mended
RTL. A thirteenth bench run was tried first, but sign-off's ``design`` check
allows at most twelve runs, so the captures are part of the ``trigger`` run.
