=====================
Release 1.2 RTL patch
=====================

``rtl.patch`` makes ``meas_ready``, ``aid_ready`` and ``res_valid`` fall at
the first clock edge that samples ``bist_en`` high, so that no transfer is
taken at the next edge into logic that BIST holds. Release 1.1 took a record
or a result beat at that edge, which a ``bist_en`` pulse of one cycle exposed.
``make eco-rtl`` copies ``rtl/`` to ``$(BUILD)/eco_rtl/rtl`` and applies the
patch there with ``patch -d $(BUILD)/eco_rtl -p1``, so ``rtl/`` itself stays
as released.

``tb.patch`` adds the ``bist_pulse`` case (``+case=bist_pulse +seed=9``) to
the testbench and brings the BIST checks of every case to the release 1.2
interface. The case raises ``bist_en`` for one to five cycles in measurement
and result traffic and in aiding traffic, offers a record, an aiding record
or a result beat at every edge around each pulse, takes a register write
inside some pulses and reads a register as the first access after each. The
testbench checks that ``meas_ready``, ``aid_ready`` and ``res_valid`` are
low from edge n+1 to edge m+6, that a waiting record is taken at edge m+7,
that a record taken up to edge n is lost and one taken after the release is
served with the model's result, and that ``RESULTS`` counts only results
whose second beat was taken. ``make eco-bench`` applies the patch to copies
of ``tb/``, ``tests/`` and ``model/`` in ``$(BUILD)/eco_bench``, and the
ECO's design description points every run at the patched case folder
(``+cases=``). Release 1.1 fails the case at 14 of its 15 pulses, on the RTL
and on the final netlist.
