set ime_mode mbist
source constraints/ime_channel/common.sdc
