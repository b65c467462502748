set ime_mode shift
source constraints/ime_top/common.sdc
