Partition testbench on the flattened RTL
========================================

The mutant check reads the RTL into one flattened module before it draws mutants. With no mutant on, the
partition's ``workload`` run failed on that reading, while the same testbench passed on the RTL as
written, in both simulators::

    ERROR at 304000 ps: command 0: beat 7616 7552 7488 7424 plane=0 last=0, expected 15936 15808 15680 15552

Each unit was then read alone, flattened and put back among the other units' RTL. Every unit passed that
way, and the whole flattened pipe passed in the four-state simulator, but failed in Verilator. The
difference lay in one construct of the cache's resolve stage, a write at a variable part-select offset::

    resolve_slot[5*miss_index +: 5] <= victim_slot;

Its flattened form is a shifted mask with a part-select that can run past the end of a 5-bit vector,
which the two simulators evaluate differently. The write (and the single-bit write of the hit vector
beside it) now go through a decoded index. After the change the flattened pipe passes all nine partition
runs in Verilator, and the partition's design and bench checks still pass (bench 12 of 12 items).
