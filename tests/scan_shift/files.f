-y model/macros
+libext+.v
tests/scan_shift/scan_checker.sv
