rtl/jtr_pkg.sv
-y rtl
+libext+.sv
