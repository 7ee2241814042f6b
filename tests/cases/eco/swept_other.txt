u_reg_block.status[1]$_DFF_PN0_
