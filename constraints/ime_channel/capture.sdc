set ime_mode capture
source constraints/ime_channel/common.sdc
