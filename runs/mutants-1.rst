mutants-1: the bench on the RTL as the mutation check reads it
==============================================================

The sign-off command's mutants check reads the RTL with Yosys, writes it back
as Verilog and runs the testbench on that in Verilator. With no mutant on,
every run failed: ``test=workload`` ended with 260 failed checks, the first a
host read whose data was right and whose error flag was set. The same bench
passes on the RTL in Verilator, in the simulator and on the gate-level
netlists.

The cause is one construct: a part-select with a variable base on the left of
an assignment. Yosys writes ``store[16 * beat +: 16] <= value`` back as a
select at a negative offset of the base, which is correct by the language
rules and gives the right value in Icarus, but Verilator reads any select
below offset zero as zero, so only the word at index 0 was written. A
variable base on the right of an assignment comes back with a non-negative
offset and is read correctly. The product in the base plays no part: the
first diagnosis, which blamed the width of ``64 * line_q[0]``, was wrong, and
casting the bases to 32 bits could not help.

Small stand-alone modules show it (kept outside the repository):

.. list-table::
   :header-rows: 1

   * - Form
     - RTL
     - After the round trip
   * - ``store[16*beat +: 16] <= 16'h1234``, beat 1
     - ``0000000012341234``
     - ``0000000000001234``
   * - same, beat 3
     - ``1234123412341234``
     - ``0000000000001234``
   * - base ``{beat, 1'b0}`` on the left, beat 1
     - ``00001100``
     - ``00000000``
   * - the same selects on the right, beats 0 to 3
     - ``1111`` to ``4444``
     - the same

Six statements had the form, one in ``ime_ccache`` (the check-byte merge) and
five in ``ime_seq`` (intake words, writer check bytes, two entry error bits and
the mask store). Each now writes through constant bases, selected by an ``if``
on the index, with a comment giving the reason. Behaviour is unchanged by the
language rules, which was checked three ways by random simulation: each
changed module against its original in Verilator (20,000 cycles, three seeds,
no mismatch), each changed module against its own Yosys read (no mismatch,
where the originals gave 1,185 to 6,233), and all ten bench runs on the
rewritten RTL as the check reads it (all pass; the original RTL read the same
way reproduced the check's failures exactly). No formal equivalence of the
rewritten modules against the originals was run; the partition was
synthesized and laid out again from the rewritten RTL (run final-4), and
sign-off's equivalence check compares that layout with the RTL.

Every other module compared equal to its Yosys read before the change.

Result
------

With the rewritten RTL the check judges the mutants. The first run (top-mut4,
commit a6b710a) caught 24 of the 30 drawn over all modules, against 26
needed, and passed the control-logic draw. The bench then gained paused TAP
scans and a drain check after scan entry, and CI's run at commit c74da36
caught 26 of 30 (86.7%, at least 85% needed) and 14 of 20 in control logic
(70%, at least 70%). The survivors of the first draw are a bit of an internal
data register's reset value (``ime_channel``), a bit of the tweak store's
reset value (``ime_xts``), the MBIST pattern's value bit stuck at 0, which
the write and the compare share, and the reset value of the spine's west
broadcast valid, which writes an already zero word. The control draw's six
survivors include a region-match condition, an entry-available test, a
feed-last bit, the key-commit compare, the data macro's BIST write enable and
the response bypass condition; they have no new test yet.
