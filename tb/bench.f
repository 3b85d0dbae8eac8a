+incdir+tb
model/rlu_model.sv
tb/rlu_tb.sv
