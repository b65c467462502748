set ime_mode func
source constraints/ime_top/common.sdc
