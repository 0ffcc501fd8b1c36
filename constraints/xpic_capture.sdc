# XPIC scan capture mode

# Capture functional data
set scan_shift 0
source constraints/xpic_scan.sdc
