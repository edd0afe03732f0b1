-y rtl
-y tb/macros
-y tb/cells
+libext+.sv
tb/meq_tb.sv
