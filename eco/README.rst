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
