Table occupancy on the reference model
======================================

The reference model's table class was filled with uniform random keys to check the
occupancy that the plan estimates for its allocation scheme, before the engine RTL is
measured on the bench. The run is ``make model-occupancy``. It builds
``model/occupancy_main.sv`` with the model package and the design package at ``WAYS`` = 4,
and offers 4,096 distinct 96-bit keys to an empty table for each of 16 seeds. The keys come
from a xorshift generator seeded per run, so every figure below can be reproduced. Each key
is inserted once with its own result, in the allocation order of the specification (first-fit
indirection runs, groups in increasing tag order, lowest row with enough free ways, tag select
candidates from narrowest). After the last insert every key is looked up again. Each inserted
key hits with its result and each refused key misses (``lookup mismatches 0``).

Results
-------

"Held" is the number of keys in the table after all 4,096 were offered. "First refusal" is
the number held when the first insert was refused for lack of space (code 3), with the
number offered up to and including that insert.

====  =====  =============  =======  ==================  ====================
seed  held   first refusal  offered  refused, overflow   refused, no space
====  =====  =============  =======  ==================  ====================
1     3,799  3,530          3,538    17                  280
2     3,802  3,530          3,549    37                  257
3     3,768  3,547          3,584    47                  281
4     3,768  3,523          3,533    30                  298
5     3,800  3,512          3,534    33                  263
6     3,768  3,418          3,425    32                  296
7     3,761  3,432          3,443    26                  309
8     3,815  3,478          3,490    31                  250
9     3,784  3,487          3,494    21                  291
10    3,768  3,304          3,313    32                  296
11    3,787  3,562          3,580    28                  281
12    3,785  3,485          3,498    34                  277
13    3,775  3,494          3,500    22                  299
14    3,814  3,403          3,419    37                  245
15    3,771  3,606          3,620    38                  287
16    3,791  3,624          3,643    33                  272
====  =====  =============  =======  ==================  ====================

The closing lines of the run::

    mean held 3784.8 of 4096 (92.4%)
    mean held at first no-space refusal 3495.9 (16 of 16 seeds refused)
    lookup mismatches 0

Against the plan
----------------

===============================  ============  =====================
figure                           plan          model, 16 seeds
===============================  ============  =====================
held at 4,096 offered            about 3,790   3,785 (3,761 to 3,815)
held at first no-space refusal   near 3,450    3,496 (3,304 to 3,624)
===============================  ============  =====================

Both figures agree with the plan's estimate. The held figure is 92.4% of 4,096, above the 90%
floor (3,687) below which the allocation would have needed improving, so no change to the
allocation order is proposed. Most of the shortfall is key slots: a bank has exactly 1,024
slots at 4 ways and receives a binomially spread share of the 4,096 keys, so the fuller banks
refuse once their rows are nearly full. A colliding insert also needs room for the whole
rebuilt bucket while its old rows and words are still held, which is why the first refusal
comes about 300 keys earlier. Refusals for the eight-key limit are a small part (17 to 47 per
seed).

The same run with ``WAYS`` set to 3 in a scratch copy of the design package, outside the
repository, held 2,936 keys (71.7% of 4,096, 95.6% of its 3,072 slots), with the first refusal
for lack of space at 2,588 held, both as means over the same 16 seeds.

What was not checked
--------------------

The figures come from the model only. The bench's fill run measures them on the RTL, and the
two must agree key for key. Deletes are not part of the command set, so churn after the table
has filled was not measured.
