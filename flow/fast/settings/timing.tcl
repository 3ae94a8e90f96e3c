# Modes at 10.0 ns
set ::timing(modes) {
    func  constraints/fast/func.sdc
    shift constraints/fast/shift.sdc
}
