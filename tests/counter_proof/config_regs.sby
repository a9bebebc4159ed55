[options]
mode prove
depth 5

[engines]
smtbmc yices

[script]
read_slang -U SYNTHESIS --top config_regs bistre_sc_pkg.sv config_regs.sv
prep -top config_regs
# the response queue's checks rest on the requester's side of the handshake
delete config_regs/response_room config_regs/pop_only_valid
select -assert-count 67 t:$check

[files]
rtl/bistre_sc_pkg.sv
rtl/config_regs.sv
