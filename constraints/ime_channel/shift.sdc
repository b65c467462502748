set ime_mode shift
source constraints/ime_channel/common.sdc
