# Pins of a small stand-in for the top, for the pin check's self-test
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ingress_packer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 516800 172300 ) ;
COMPONENTS 4 ;
    - u_port0 port_deskew + FIXED ( 25000 5000 ) N ;
    - u_port1 port_deskew + FIXED ( 150000 5000 ) N ;
    - u_port2 port_deskew + FIXED ( 275000 5000 ) N ;
    - u_port3 port_deskew + FIXED ( 400000 5000 ) N ;
END COMPONENTS
PINS 66 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 200 1500 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 200 1692 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 200 1884 ) N ;
    - ring_rst_n + NET ring_rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 200 2076 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 200 2268 ) N ;
    - ring_in_data[0] + NET ring_in_data[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 200 2460 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 200 2652 ) N ;
    - ring_out_data[0] + NET ring_out_data[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 200 2844 ) N ;
    - ring_out_data[31] + NET ring_out_data[31] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 200 3036 ) N ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 200 3228 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 200 3420 ) N ;
    - scan_in_core[0] + NET scan_in_core[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 200 3612 ) N ;
    - scan_out_core[0] + NET scan_out_core[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 200 3804 ) N ;
    - rx_clk_0 + NET rx_clk_0 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 30000 200 ) N ;
    - rx_valid_0 + NET rx_valid_0 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 30500 200 ) N ;
    - rx_data_0[0] + NET rx_data_0[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 31000 200 ) N ;
    - rx_clk_1 + NET rx_clk_1 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 50000 200 ) N ;
    - rx_valid_1 + NET rx_valid_1 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 50500 200 ) N ;
    - rx_data_1[0] + NET rx_data_1[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 51000 200 ) N ;
    - rx_clk_2 + NET rx_clk_2 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 70000 200 ) N ;
    - rx_valid_2 + NET rx_valid_2 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 70500 200 ) N ;
    - rx_data_2[0] + NET rx_data_2[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 71000 200 ) N ;
    - rx_clk_3 + NET rx_clk_3 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 90000 200 ) N ;
    - rx_valid_3 + NET rx_valid_3 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 90500 200 ) N ;
    - rx_data_3[0] + NET rx_data_3[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 91000 200 ) N ;
    - rx_clk_4 + NET rx_clk_4 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 155000 200 ) N ;
    - rx_valid_4 + NET rx_valid_4 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 155500 200 ) N ;
    - rx_data_4[0] + NET rx_data_4[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 156000 200 ) N ;
    - rx_clk_5 + NET rx_clk_5 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 175000 200 ) N ;
    - rx_valid_5 + NET rx_valid_5 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 175500 200 ) N ;
    - rx_data_5[0] + NET rx_data_5[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 176000 200 ) N ;
    - rx_clk_6 + NET rx_clk_6 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 195000 200 ) N ;
    - rx_valid_6 + NET rx_valid_6 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 195500 200 ) N ;
    - rx_data_6[0] + NET rx_data_6[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 196000 200 ) N ;
    - rx_clk_7 + NET rx_clk_7 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 215000 200 ) N ;
    - rx_valid_7 + NET rx_valid_7 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 215500 200 ) N ;
    - rx_data_7[0] + NET rx_data_7[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 216000 200 ) N ;
    - rx_clk_8 + NET rx_clk_8 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 280000 200 ) N ;
    - rx_valid_8 + NET rx_valid_8 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 280500 200 ) N ;
    - rx_data_8[0] + NET rx_data_8[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 281000 200 ) N ;
    - rx_clk_9 + NET rx_clk_9 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 300000 200 ) N ;
    - rx_valid_9 + NET rx_valid_9 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 300500 200 ) N ;
    - rx_data_9[0] + NET rx_data_9[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 301000 200 ) N ;
    - rx_clk_10 + NET rx_clk_10 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 320000 200 ) N ;
    - rx_valid_10 + NET rx_valid_10 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 320500 200 ) N ;
    - rx_data_10[0] + NET rx_data_10[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 321000 200 ) N ;
    - rx_clk_11 + NET rx_clk_11 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 340000 200 ) N ;
    - rx_valid_11 + NET rx_valid_11 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 340500 200 ) N ;
    - rx_data_11[0] + NET rx_data_11[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 341000 200 ) N ;
    - rx_clk_12 + NET rx_clk_12 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 405000 200 ) N ;
    - rx_valid_12 + NET rx_valid_12 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 405500 200 ) N ;
    - rx_data_12[0] + NET rx_data_12[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 406000 200 ) N ;
    - rx_clk_13 + NET rx_clk_13 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 425000 200 ) N ;
    - rx_valid_13 + NET rx_valid_13 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 425500 200 ) N ;
    - rx_data_13[0] + NET rx_data_13[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 426000 200 ) N ;
    - rx_clk_14 + NET rx_clk_14 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 445000 200 ) N ;
    - rx_valid_14 + NET rx_valid_14 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 445500 200 ) N ;
    - rx_data_14[0] + NET rx_data_14[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 446000 200 ) N ;
    - rx_clk_15 + NET rx_clk_15 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 465000 200 ) N ;
    - rx_valid_15 + NET rx_valid_15 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 465500 200 ) N ;
    - rx_data_15[0] + NET rx_data_15[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 466000 200 ) N ;
    - out_valid + NET out_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 256100 172100 ) N ;
    - out_port[0] + NET out_port[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 256200 172100 ) N ;
    - credit_return[0] + NET credit_return[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 256300 172100 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 256400 172100 ) N ;
    - out_data[1023] + NET out_data[1023] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 256500 172100 ) N ;
END PINS
END DESIGN
