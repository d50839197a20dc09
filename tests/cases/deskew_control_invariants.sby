[tasks]
proof
wrong

[options]
mode prove
depth 20

[engines]
smtbmc yices

[script]
proof: read_slang --top deskew_control ipk_pkg.sv synchronizer.sv deskew_control.sv deskew_control_invariants.sv
wrong: read_slang -D INTERVAL_COPY_OFF_BY_ONE --top deskew_control ipk_pkg.sv synchronizer.sv deskew_control.sv deskew_control_invariants.sv
prep -top deskew_control

[files]
rtl/ipk_pkg.sv
rtl/common/synchronizer.sv
rtl/port_deskew/deskew_control.sv
tests/cases/deskew_control_invariants.sv
