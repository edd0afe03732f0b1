-y rtl
-y tb/macros
-y tb/cells
+libext+.sv
checks/reset_unknown_tb.sv
