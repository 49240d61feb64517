VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 12 ;
    - root BUFx4_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - leaf1 BUFx4_ASAP7_75t_L + PLACED ( 5000 5000 ) N ;
    - leaf2 BUFx4_ASAP7_75t_L + PLACED ( 5000 15000 ) N ;
    - branch BUFx4_ASAP7_75t_L + PLACED ( 15000 10000 ) N ;
    - leaf3 BUFx4_ASAP7_75t_L + PLACED ( 15000 15000 ) N ;
    - f1 SDFHx1_ASAP7_75t_L + PLACED ( 4000 4000 ) N ;
    - f2 SDFHx1_ASAP7_75t_L + PLACED ( 6000 4000 ) N ;
    - f3 SDFHx1_ASAP7_75t_L + PLACED ( 4000 16000 ) N ;
    - f4 SDFHx1_ASAP7_75t_L + PLACED ( 6000 16000 ) N ;
    - f5 SDFHx1_ASAP7_75t_L + PLACED ( 14000 16000 ) N ;
    - f6 SDFHx1_ASAP7_75t_L + PLACED ( 16000 16000 ) N ;
    - scan_out_gate_0 AND2x2_ASAP7_75t_R + PLACED ( 10000 0 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 16 ;
    - core_clk ( PIN core_clk ) ( root A ) + USE CLOCK ;
    - clk0 ( root Y ) ( leaf1 A ) ( leaf2 A ) ( branch A ) + USE CLOCK ;
    - clk1 ( leaf1 Y ) ( f1 CLK ) ( f2 CLK ) + USE CLOCK ;
    - clk2 ( leaf2 Y ) ( f3 CLK ) ( f4 CLK ) + USE CLOCK ;
    - clk3 ( branch Y ) ( leaf3 A ) + USE CLOCK ;
    - clk4 ( leaf3 Y ) ( f5 CLK ) ( f6 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( f1 SE ) ( f2 SE ) ( f3 SE ) ( f4 SE ) ( f5 SE ) ( f6 SE ) ( scan_out_gate_0 B ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f1 SI ) + USE SIGNAL ;
    - q1 ( f1 QN ) ( f3 SI ) + USE SIGNAL ;
    - q3 ( f3 QN ) ( f5 SI ) + USE SIGNAL ;
    - q5 ( f5 QN ) ( f2 SI ) + USE SIGNAL ;
    - q2 ( f2 QN ) ( f4 SI ) + USE SIGNAL ;
    - q4 ( f4 QN ) ( f6 SI ) + USE SIGNAL ;
    - q6 ( f6 QN ) ( scan_out_gate_0 A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_gate_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - d ( f1 D ) ( f2 D ) ( f3 D ) ( f4 D ) ( f5 D ) ( f6 D ) + USE SIGNAL ;
END NETS
END DESIGN
