VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_fixture ;

SCANCHAINS 2 ;
  - chain_0
    + PARTITION clk_rising
    + START PIN scan_in[0]
    + ORDERED
      u_part0/first\[0\]$_DFF_PN0_ ( IN SCD ) ( OUT Q )
      u_part0/scan_lockup_0_0 ( IN D ) ( OUT Q ) ( BITS 0 )
      u_part0/third\[0\]$_DFF_PN0_ ( IN SCD ) ( OUT Q )
      u_part0/second\[0\]$_DFF_PN0_ ( IN SCD ) ( OUT Q )
    + STOP PIN scan_out[0] ;
  - chain_1
    + PARTITION pclk_rising
    + START PIN scan_in[1]
    + ORDERED
      u_apb.shared$_DFF_PN0_ ( IN SCD ) ( OUT Q )
      u_apb.next$_DFF_PN0_ ( IN SCD ) ( OUT Q )
      u_apb.last$_DFF_PN0_ ( IN SCD ) ( OUT Q )
    + STOP PIN scan_out[1] ;
END SCANCHAINS

END DESIGN
