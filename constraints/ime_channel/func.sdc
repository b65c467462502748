set ime_mode func
source constraints/ime_channel/common.sdc
