set ime_mode flow
source constraints/ime_channel/common.sdc
