# release 2.0, the 1.1 GHz grade of release 1.3, over the released settings

set core_period 909

# port registers within 5% of the period of their clock's mean arrival
set port_offset_limit 45.0

# a two-gate patch within a tenth of the 909 ps cycle: 2 x 28 ps of gates and two legs of 19 um
set grade_spare_reach 19.0
