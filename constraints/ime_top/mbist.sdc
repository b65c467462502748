set ime_mode mbist
source constraints/ime_top/common.sdc
