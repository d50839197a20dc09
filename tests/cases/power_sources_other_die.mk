# Outline of a top other than the built one, for the power source check
export DIE_AREA = 0.0000 0.0000 475.4700 158.4900
export CORE_AREA = 1.0800 1.0800 474.3900 157.4100
export BUMP_PITCH = 40
export BUMP_FIRST_X = 20
export BUMP_FIRST_Y = 20
