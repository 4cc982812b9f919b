# Scan simulation targets

.PHONY: scan scan-slice scan-top scan-capture-slice scan-capture-top

scan: scan-slice scan-capture-slice scan-top scan-capture-top

# Shift both chains of the routed slice (Verilator, about a minute)
scan-slice: slice-eco
	sh tests/scan/scan_chains.sh slice

# Shift all 16 chains of the assembled top, routed if it is, else placed
scan-top: slice-eco top-place
	sh tests/scan/scan_chains.sh top

# Capture two patterns in the routed slice against its synthesized netlist (Icarus)
scan-capture-slice: slice-eco
	sh tests/scan/scan_capture.sh slice

# Capture two patterns in the assembled top against the synthesized netlists (Icarus)
scan-capture-top: slice-eco top-place
	sh tests/scan/scan_capture.sh top
