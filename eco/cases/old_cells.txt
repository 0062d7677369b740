u_match.held_q$_DFF_P_ SDFHx1_ASAP7_75t_R
_000001_ INVx1_ASAP7_75t_R
