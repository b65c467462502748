set ime_mode flow
source constraints/ime_top/common.sdc
