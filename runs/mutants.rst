=====================================
Mutants of the half-vector terms
=====================================

1. Cause
========

Sign-off's mutant check on the lane, after its front was replaced, caught
24 of 30 mutants, below the bar of 26. Three survivors sat in the
half-vector unit (``flu_half``) and one in the table input select:

::

   survivor 2 (all): rtl/flu_half.sv:92: u_half.numerator_s1[20] stuck at 0
   survivor 6 (all): rtl/flu_lut_index.sv:33: u_lut_index.select[11] stuck at 0 in 'SEL_NV: term[table_number] = nv;'
   survivor 21 (all): rtl/flu_half.sv:68: bit 18 of 'mantissa[7:0] * slope' inverted

A bit-level replay of ``flu_half`` in Python showed that the first and the
third move the reciprocal square root by one LSB at only 43 and 29 of the
32,641 values of L.V that give a half vector. Near each of them about one
value of N.L + N.V in ten moves the rounding of N.H, so random fragments
almost never met one. The select mutant reads N.V for the RR table's
select 6, which no run used on that table. At the top, one survivor was
the rotated axis of lane 1's front at small quaternions
(``u_lane1.u_front.axis_z_q[4]`` stuck at 1), which moves N by a fraction
of an LSB only when the squared norm of q is below 2^22.

2. Fix
======

The run ``half`` sends, for every L.V from -1 to +1, one fragment whose
N.H rounds up with one LSB more reciprocal and one whose N.H rounds down
with one LSB less, with N.H and V.H on saw-tooth tables. The light lies
along +Z, so L.V is the normalized view's z, and the normal is searched
with the model. The generator confirms that 65,262 of the 65,282 fragments
move their color under such an error. FR and RR read through the unused
selects 7 and 6, over tables whose other entries differ from entry 0. The
run ``precision`` adds 512 quaternions and views of the smallest norms that
are not discarded, four copies each, with N.L and N.V on saw-tooth tables.

3. Result
=========

The draws did not move between the runs. The caught counts are listed
below (bars: 26 of 30 over all modules, 14 of 20 in control logic).

=========  ===========  =====================  =====================
Level      Draw         Before                 After
=========  ===========  =====================  =====================
flu_lane   all          24 of 30               27 of 30
flu_lane   control      18 of 20               18 of 20
flu_top    all          28 of 30               29 of 30
flu_top    control      19 of 20               19 of 20
=========  ===========  =====================  =====================

The three lane mutants above were caught by ``half``, and the top's axis
mutant by ``precision``. The nine runs took 11.4 s (lane) and 13.0 s
(top) together in sign-off's build on a loaded machine, of which ``half``
took 3.5 s and 3.3 s.

4. Survivors
============

Each survivor left was judged unable to change what the bench can see, for
the reason given below. None is excluded by hand.

=========================================  ==================================================================
Survivor                                   Reason
=========================================  ==================================================================
Lane 7: ``u_lut.read`` stuck at 1 in the   The tables are also read in idle cycles. Those reads reach only
macro enable                               the lane's ``res_color`` while ``res_valid`` is low, which the
                                           top's collector never takes.
Lane 14: ``lifted_half_s1[5]`` stuck at 0  V.H depends on L.V alone. Over all 131,072 values of the 17-bit
in the carry term of V.H                   L.V it changes V.H only at L.V = 20,258, reachable only with a
                                           light before its DIR_Z write, where V.H is 17,326 against 17,325.
                                           Both lie above 1.0, and every table input clamps them alike.
Lane 15: V.H saturation bound at 49,151    V.H is at most 25,905 over every 17-bit L.V, so neither bound is
instead of 65,535                          ever reached.
Top 21: first flop of the APB reset        An access right after ``presetn`` starts one ``pclk`` cycle
synchronizer never reset                   earlier with the same outcome. The specification gives no exact
                                           access length.
Top control 100: RR staging register       The same word is written one cycle later within the same access,
written outside the decode state           before any access can use it. This missed a core reset between the
                                           two word writes of an entry, which the ``core_reset`` run now
                                           covers and which catches the mutant (run record *Surviving mutants
                                           of the bench*).
Lane control 96 and 108                    A read enable raised during an FR write, and slot-first flags
                                           without reset, which shift out before any fragment reaches them.
=========================================  ==================================================================

The pending row for the lane's mutant bar matches no failure now, and
sign-off asks for its removal.
