# Proofs behind timing exceptions

.PHONY: exceptions exceptions-bad

EXCEPTIONS_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EXCEPTIONS_MACROS   = --macro $(EXCEPTIONS_LIBERTY)/fakeram_256x64.lib --macro views/pll/cvf_pll_tt.lib \
                      --macro build/top/slice/cvf_slice_typical.lib
EXCEPTIONS_LOCK     = python3 tests/exceptions/async_cone.py --top cvf_top --from u_pll/LOCK \
                      --first-stage 'u_fuse_reset_sync/reset_meta*' \
                      --first-stage 'u_ring_node/u_fuse_sync/sync_meta[[]3]*' \
                      --liberty-dir $(EXCEPTIONS_LIBERTY) $(EXCEPTIONS_MACROS)

# The hold check dropped from LOCK (cvf_top.sdc, "PLL lock"): in func mode
# LOCK reaches only the first stages of its two synchronizers, on the
# signed-off top's netlist
exceptions:
	$(EXCEPTIONS_LOCK) --case test_mode=0 --case scan_en=0 $$(sh tests/scan/top_netlist.sh)

# The same check without test_mode's case value, where the reset
# synchronizer's test bypass takes LOCK past the synchronizer: it must fail
exceptions-bad:
	! $(EXCEPTIONS_LOCK) --case scan_en=0 $$(sh tests/scan/top_netlist.sh)
