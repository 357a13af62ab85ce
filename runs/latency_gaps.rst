First-beat latency with link-layer gaps
=======================================

The bench's ``latency`` run (``bench-gaps``) failed on the first integrated
RTL::

    fail run/test=latency: BENCH FAIL ... first beat after 36 cycles
    (seq 173, 3 fields, 2 occupied sectors, kinds 1 0 0 ... 0 1 0 0 3)

The flit had one field in beat 0 and its next field in beat 4, with the link
layer leaving seven cycles between beats. Gaps of 10 and 13 cycles gave 48
and 60 cycles. The lookups issue fields in pairs, so beat 0's odd field waited
for its partner's beat, beat 0 could not be rewritten, and the deadline (which
waits for input beat 0) came late.

The parser now sends such a field alone in pipe A in the first idle cycle,
and its partner later alone in pipe B. A first version that counted only
cycles with no beat in the parser still gave 13 cycles for beats at +0, +1,
+3, +4 and +8, so a held field also goes out while header-less beats follow a
gap. The interface specification's rule for table versions was restated
from "a pair sees one version" to "a later field never sees an older version
than an earlier one".

After the fix every bench run passes: ``cycles_per_flit`` 7.000,
``first_beat_latency`` 12, and back-to-back traffic comes out cycle for cycle
as before. The bench keeps the gapped cases, and rebuilding it with the old
parser and rewrite gives 16 to 18 cycles on them.
