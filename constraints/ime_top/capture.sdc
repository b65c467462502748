set ime_mode capture
source constraints/ime_top/common.sdc
