==================================
Random AXI stress case (``stress``)
==================================

``make stress`` runs the top's bench on one seeded random case of 100,000 cycles
(tests/cases/stress.py), after the bench has failed on the expectations of two faulty models.

First runs, before the model's correction
=========================================

The first version of the case aimed 75% of its capture-window reads at the first eight records.
Seeds 2 and 3 passed; seeds 1, 4, 5 and 6 each failed on one read:

====  =====================  ========  ============  ============
seed  cycle (op)             address   model         RTL
====  =====================  ========  ============  ============
1     75882 (op 989)         0x2080    0x90989f90    0xaaa5afa6
4     20112 (op 281)         0x2088    0xf802feea    0xf2fb01e7
5     41110 (op 562)         0x20d4    0xe2f42eee    0x25f5c002
6     91210 (op 1212)        0x20c8    0xfd00fffc    0x01e7e204
====  =====================  ========  ============  ============

In each, the capture was collecting that record in the same turn. The model wrote a record into
its capture memory only at the end of the turn and compared the read with the record's previous
contents. The RTL returns the 64-bit words already written in that turn, as the Fulvous-BBFB
interface specification (Windows) requires ("Reads return the current contents, whether or not the
capture is done"), and in all four runs its word equals the model's record as completed at the next
slot 0. The RTL was left as it is.

Correction
==========

The model now answers a read of the record in collection word by word: a 64-bit word is new once
the entry of its byte 7 is taken, the words after the list's last entry once the fill after it has
run, and a read within 16 cycles of its word's write is left unchecked. The expectations of the
twelve bench cases are unchanged by this, byte for byte. The case now starts five capture series of
its own and reads each record in the turn that collects it, and the second faulty model
(tests/cases/stress_capture_read_old.py) answers those reads with the old contents.

Runs after the correction
=========================

Counts of reads of the record in collection come from a wrapper around the model's word rule, run
beside the case generator; wall times include both failing runs.

====  ======  =========  =========  =========  =====================================  ======
seed  result  new bytes  old bytes  unchecked  faulty model 2: failed checks          time
====  ======  =========  =========  =========  =====================================  ======
1     PASS    84         80         0          68                                     55 s
2     PASS    95         55         0          81                                     51 s
3     PASS    75         51         1          65                                     50 s
4     PASS    102        59         0          81                                     47 s
5     PASS    92         63         0          81                                     52 s
6     PASS    80         46         0          68                                     50 s
====  ======  =========  =========  =========  =====================================  ======

Faulty model 1 (COEF writes judged when issued) failed every seed on a COEF write response, for
example seed 1: ``ERROR cycle 6862: op 115 write 0x021c response expected 2 got 0``. Faulty model 2
failed every seed on a capture-window read, for example seed 1:
``ERROR cycle 17392: op 246 read 0x2004 data expected aba4a3ac (mask ffffffff) got a8a083aa``.
