Reference model
===============

The reference model in ``model/`` is a transaction-level Python model of one
expansion slice together with the combiner's sum for that slice. Given the
transfers that a slice accepts, in the order it accepts them, it gives the
replicas, the decision on each member completion, the beats on ``cmb`` and the
requester completions, bit for bit as the interface specification defines
them. The four slices of the engine are four independent ``Slice`` objects,
each with its own tables.

The model has no clock. Ready, admission, the five-cycle and four-cycle
bounds, the table bus timing, the APB block, the combiner's credits and its
status word are left to the testbenches. The first late change (retired
members) is not modelled. The second late change is covered only as far as
each result reports which lanes overflowed.

BF16 addition
-------------

``model/bf16.py`` adds two BF16 values the way the combiner's lanes do. It
aligns the smaller operand with guard, round and sticky bits, adds or
subtracts, normalizes and rounds to nearest even, as an adder in hardware
would. Words are Python integers of 256 bits with lane i in bits 16i+15:16i.
A word has sixteen lanes whatever the combiner's lane count. The combiner's
eight adders take lanes 0 to 7 and then 8 to 15 with the same rules, so its
sums are the model's at 8 lanes as at 16.

.. list-table::
   :header-rows: 1

   * - Function
     - Result
   * - ``add(a, b)``
     - the BF16 sum of two 16-bit values
   * - ``add_flags(a, b)``
     - ``(sum, overflow, invalid)``: overflow when finite operands give an
       infinite sum, invalid when the sum is the canonical NaN
   * - ``add_words(a, b)``, ``add_words_flags(a, b)``
     - the lane-wise sum of two words, with one flag bit per lane
   * - ``reduce_words(words)``, ``reduce_words_flags(words)``
     - the sum of a list of words in list order, the first taken unchanged,
       with the flags ORed over every add

Slice model
-----------

``model/engine.py`` holds ``Header`` (the 74-bit link header, with ``pack``
and ``unpack``), ``Transfer`` (a header and 256 bits of data) and ``Slice``.
A short example with one three-member load group:

.. code-block:: python

   from model.engine import Header, Slice

   unit = Slice(slice_id=1)
   unit.program_group(5, members=[10, 11, 12], op=3, offsets=[0, 4, 8])
   outcome = unit.request(Header(cls=0, port=3, tag=7, group=5, addr=0x400), entry=0)
   for replica in outcome.replicas:
       member = replica.header
       result = unit.completion(Header(cls=2, port=member.port, tag=member.tag, slice=1), data=0)
   print(result.response)      # the requester completion, status 0, data 0
   unit.release(result.entry)  # the completion left on rsp, so the entry is free

.. list-table::
   :header-rows: 1

   * - Method
     - Use
   * - ``table_write(target, index, data)``, ``table_read(target, index)``
     - one table command, with targets and indices as on the table bus
   * - ``program_group(group, members, op, offsets)``
     - writes the offset words, then the group word
   * - ``request(header, data, entry)``
     - a request accepted on ``req``, given the tracking entry that the slice
       chose (the lowest free one when ``entry`` is omitted); returns the
       replicas, or the refusal and its requester completion
   * - ``completion(header, data)``
     - a member completion accepted on ``cpl``; returns whether it was counted
       (or why it was dropped), the ``cmb`` beat of a load, and on the last
       member the requester completion and the lanes that overflowed or
       became NaN
   * - ``pending_responses()``, ``release(entry)``, ``release_matching(transfer)``
     - requester completions that may leave on ``rsp``, and freeing an entry
       when its completion has left
   * - ``status_word()``, ``live``
     - the slice status word of target 5
   * - ``reset()``
     - a core reset: the tables keep their contents, while entries, flags and
       count copies clear

A testbench that learns the entry only from a replica's tag can call
``request`` with that entry. For a refused request the entry is not visible,
and any free entry gives the same outputs.

Decisions taken by the model
----------------------------

The interface specification leaves a few points open. The model settles them
as follows, and the RTL and the testbenches should agree with it.

* Overflow is judged on the rounded sum, as in IEEE 754. A sum below the
  largest finite value plus half an ulp rounds to 0x7F7F, and a sum exactly
  half an ulp above it is a tie that rounds up to infinity, because 0x7F7F
  has an odd significand.
* Whether a result is subnormal can be decided before or after rounding with
  the same outcome. Every operand that survives the flush is a multiple of
  2^-133, so a sum below 2^-126 is exact. Its zero takes the sign of the
  exact sum.
* A subnormal operand counts as a zero of its sign in the zero rules, so
  0x8001 + 0x8000 is 0x8000 and 0x0001 + 0x8001 is 0x0000. A normal operand
  plus a subnormal one is the normal operand unchanged.
* A counted member completion with a non-zero status still adds its data to
  the sum.
* Refusal and the number of replicas use the count copy in registers. The
  ``op`` bits, member ports and offsets come from the table words. After a
  core reset the copies read 0 while ``table_read`` still returns the old
  words.
* Bit 7 of the index is ignored for the group table.
* ``cmb_status`` is specified only for a last beat. The model gives the
  merged status so far on every beat.
* The combiner's ``invalid`` flag comes from the adders, so a result lane
  that an add turned into the canonical NaN sets it. A single-member load is
  never added, so a NaN in its data is returned unchanged and does not set
  the flag. With two or more members both readings of the rule agree.
* The member port, ``group`` and ``addr`` of a member completion are not
  checked. Only ``slice``, entry, class and slot decide whether it counts.
* A core reset clears the sticky flags of the slice status word.
* When two pending requester completions are identical, ``release_matching``
  frees the one of the older request.

Test vectors
------------

``tests/cases/bf16_add_vectors.txt`` holds 4096 additions for the combiner's
unit testbench and the top-level testbench. The first line is a ``//``
comment, and every other line holds ``a b sum`` as 4-digit hexadecimal
numbers, so the file can be read with ``$readmemh`` into an array of 12,288
16-bit words. The vectors cover every pair of special classes (zeros,
subnormals, the smallest and largest normals, infinities, quiet and
signalling NaNs), ties and near ties, the overflow boundary, the subnormal
boundary, near cancellation, exponent differences up to 12 and random bit
patterns. They are written by ``model/gen_bf16_vectors.py`` with a fixed seed:

.. code-block:: sh

   python3 model/gen_bf16_vectors.py

Tests
-----

``python3 -m pytest tests/model`` runs the model's tests in about 15 seconds
on one thread. ``tests/model/reference.py`` is a second BF16 adder written
with exact rational arithmetic (``fractions.Fraction``) and its own rounding.
The two adders are compared on every pair of exponents (with mantissas
varied), on every mantissa pair for ten settings of exponent difference and sign and at the
subnormal and overflow ends, and on every pair of special values. The vector
file is compared with the rational adder and with a fresh run of its
generator. The slice tests cover header packing against ``mce_pkg``, table
addressing, each refusal case, address translation and its wrap, each reason
for dropping a member completion, merged status, reduction order, core reset,
and 3,000 steps of random traffic checked against a plain recomputation.
