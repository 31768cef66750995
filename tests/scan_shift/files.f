-y model/macros
+libext+.v
model/rbl_ref_pkg.sv
tests/scan_shift/scan_checker.sv
