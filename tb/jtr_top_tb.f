-f tb/models.f
-f tb/rtl.f
tb/jtr_top_tb.sv
