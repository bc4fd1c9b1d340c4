# Pin directions of the cells in the lockup latch check case
VERSION 5.8 ;
MACRO BUFx4_ASAP7_75t_R
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx4_ASAP7_75t_R
MACRO BUFx2_ASAP7_75t_R
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_R
MACRO SDFHx1_ASAP7_75t_R
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_R
MACRO DLLx1_ASAP7_75t_L
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN Q
    DIRECTION OUTPUT ;
  END Q
END DLLx1_ASAP7_75t_L
MACRO sbu_part
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN scan_in
    DIRECTION INPUT ;
  END scan_in
  PIN scan_out
    DIRECTION OUTPUT ;
  END scan_out
END sbu_part
END LIBRARY
