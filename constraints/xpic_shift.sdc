# XPIC scan shift mode

# Shift through the chains
set scan_shift 1
source constraints/xpic_scan.sdc
