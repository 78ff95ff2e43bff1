// Small stitched chip with two scan chains

module shapinsay_chip (bist_mode,
    core_clk,
    rst_n,
    rx_clk,
    rx_frame,
    scan_en,
    scan_mode,
    spi_cs_n,
    spi_miso,
    spi_mosi,
    spi_sck,
    tx_clk,
    tx_frame,
    rx_data,
    tx_data);
 input bist_mode;
 input core_clk;
 input rst_n;
 input rx_clk;
 input rx_frame;
 input scan_en;
 input scan_mode;
 input spi_cs_n;
 output spi_miso;
 input spi_mosi;
 input spi_sck;
 output tx_clk;
 output tx_frame;
 input [15:0] rx_data;
 output [15:0] tx_data;

 wire core_clk_core;
 wire rx_clk_core;
 wire rst_n_core;
 wire scan_mode_core;
 wire scan_en_core;
 wire \rx_data_core[0] ;
 wire \rx_data_core[1] ;
 wire \tx_data_core[0] ;
 wire \tx_data_core[1] ;
 wire clk_trunk_0_net;
 wire clk_trunk_1_net;
 wire clk_trunk_2_net;
 wire clk_trunk_3_net;
 wire clknet_0_rx_clk_core;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire \u_core.scratch_q[0] ;
 wire \u_core.scratch_q[1] ;
 wire \u_core.scratch_q[2] ;
 wire \u_core.scratch_q[3] ;
 wire \u_core.scratch_q[4] ;
 wire \u_core.line_q[0] ;
 wire \u_core.line_q[1] ;
 wire \u_core.line_q[2] ;
 wire \u_core.line_q[3] ;
 wire _000_;
 wire _001_;
 wire _002_;

 sg13g2_IOPadIn \u_pads.u_pad_core_clk  (.p2c(core_clk_core),
    .pad(core_clk));
 sg13g2_IOPadIn \u_pads.u_pad_rx_clk  (.p2c(rx_clk_core),
    .pad(rx_clk));
 sg13g2_IOPadIn \u_pads.u_pad_rst_n  (.p2c(rst_n_core),
    .pad(rst_n));
 sg13g2_IOPadIn \u_pads.u_pad_scan_mode  (.p2c(scan_mode_core),
    .pad(scan_mode));
 sg13g2_IOPadIn \u_pads.u_pad_scan_en  (.p2c(scan_en_core),
    .pad(scan_en));
 sg13g2_IOPadIn \u_pads.u_pad_rx_data_0  (.p2c(\rx_data_core[0] ),
    .pad(rx_data[0]));
 sg13g2_IOPadIn \u_pads.u_pad_rx_data_1  (.p2c(\rx_data_core[1] ),
    .pad(rx_data[1]));
 sg13g2_IOPadOut30mA \u_pads.u_pad_tx_data_0  (.c2p(\tx_data_core[0] ),
    .pad(tx_data[0]));
 sg13g2_IOPadOut30mA \u_pads.u_pad_tx_data_1  (.c2p(\tx_data_core[1] ),
    .pad(tx_data[1]));
 sg13g2_IOPadOut30mA \u_pads.u_pad_tx_clk  (.c2p(clknet_0_rx_clk_core),
    .pad(tx_clk));
 sg13g2_IOPadOut30mA \u_pads.u_pad_tx_frame  (.c2p(net6),
    .pad(tx_frame));
 sg13g2_IOPadOut30mA \u_pads.u_pad_spi_miso  (.c2p(net6),
    .pad(spi_miso));
 bondpad_70x70 \IO_BOND_u_pads.u_pad_core_clk  (.pad(core_clk));
 sg13g2_tielo tie_6 (.L_LO(net6));

 sg13g2_buf_16 clk_trunk_0 (.X(clk_trunk_0_net),
    .A(core_clk_core));
 sg13g2_buf_16 clk_trunk_1 (.X(clk_trunk_1_net),
    .A(clk_trunk_0_net));
 sg13g2_buf_16 clk_trunk_2 (.X(clk_trunk_2_net),
    .A(clk_trunk_1_net));
 sg13g2_buf_16 clk_trunk_3 (.X(clk_trunk_3_net),
    .A(clk_trunk_2_net));
 sg13g2_buf_8 clkbuf_0_rx_clk_core (.X(clknet_0_rx_clk_core),
    .A(rx_clk_core));
 sg13g2_buf_4 fanout1 (.X(net1),
    .A(scan_en_core));
 sg13g2_buf_2 input2 (.X(net2),
    .A(rst_n_core));
 sg13g2_tiehi \u_core.line_q[2]$_DFF_P__3  (.L_HI(net3));

 sg13g2_sdfrbpq_1 \u_core.scratch_q[0]$_DFF_PN0_  (.Q(\u_core.scratch_q[0] ),
    .CLK(core_clk_core),
    .RESET_B(net2),
    .SCD(\rx_data_core[0] ),
    .D(_000_),
    .SCE(net1));
 sg13g2_sdfrbpq_1 \u_core.scratch_q[1]$_DFF_PN0_  (.Q(\u_core.scratch_q[1] ),
    .CLK(clk_trunk_3_net),
    .RESET_B(net2),
    .SCD(\u_core.scratch_q[0] ),
    .D(\u_core.scratch_q[0] ),
    .SCE(net1));
 sg13g2_sdfrbpq_1 \u_core.scratch_q[2]$_DFF_PN0_  (.Q(\u_core.scratch_q[2] ),
    .CLK(clk_trunk_1_net),
    .RESET_B(net2),
    .SCD(\u_core.scratch_q[1] ),
    .D(\u_core.scratch_q[1] ),
    .SCE(net1));
 sg13g2_sdfrbpq_1 \u_core.scratch_q[3]$_DFF_PN0_  (.Q(\u_core.scratch_q[3] ),
    .CLK(clk_trunk_0_net),
    .RESET_B(net2),
    .SCD(\u_core.scratch_q[2] ),
    .D(\u_core.scratch_q[2] ),
    .SCE(net1));
 sg13g2_sdfrbpq_1 \u_core.scratch_q[4]$_DFF_PN0_  (.Q(\u_core.scratch_q[4] ),
    .CLK(clk_trunk_2_net),
    .RESET_B(net2),
    .SCD(\u_core.scratch_q[3] ),
    .D(\u_core.scratch_q[3] ),
    .SCE(net1));
 sg13g2_xor2_1 _100_ (.A(\u_core.scratch_q[4] ),
    .B(\u_core.scratch_q[3] ),
    .X(_000_));

 sg13g2_sdfrbpq_1 \u_core.line_q[0]$_DFF_PN0_  (.Q(\u_core.line_q[0] ),
    .CLK(clknet_0_rx_clk_core),
    .RESET_B(net2),
    .SCD(\rx_data_core[1] ),
    .D(_001_),
    .SCE(net1));
 sg13g2_sdfrbpq_1 \u_core.line_q[1]$_DFF_PN0_  (.Q(\u_core.line_q[1] ),
    .CLK(rx_clk_core),
    .RESET_B(net2),
    .SCD(\u_core.line_q[0] ),
    .D(\u_core.line_q[0] ),
    .SCE(net1));
 sg13g2_sdfrbpq_1 \u_core.line_q[2]$_DFF_P_  (.Q(\u_core.line_q[2] ),
    .CLK(clknet_0_rx_clk_core),
    .RESET_B(net3),
    .SCD(\u_core.line_q[1] ),
    .D(\u_core.line_q[1] ),
    .SCE(net1));
 sg13g2_sdfrbpq_1 \u_core.line_q[3]$_DFF_PN0_  (.Q(\u_core.line_q[3] ),
    .CLK(rx_clk_core),
    .RESET_B(net2),
    .SCD(\u_core.line_q[2] ),
    .D(\u_core.line_q[2] ),
    .SCE(net1));
 sg13g2_inv_1 _101_ (.A(\u_core.line_q[3] ),
    .Y(_001_));
 sg13g2_and2_1 _102_ (.A(\u_core.line_q[3] ),
    .B(\u_core.scratch_q[4] ),
    .X(_002_));

 sg13g2_mux2_1 \u_core.u_scan_out.g_bit[0].u_mux  (.A0(_002_),
    .A1(\u_core.scratch_q[4] ),
    .S(scan_mode_core),
    .X(\tx_data_core[0] ));
 sg13g2_mux2_1 \u_core.u_scan_out.g_bit[1].u_mux  (.A0(_001_),
    .A1(\u_core.line_q[3] ),
    .S(scan_mode_core),
    .X(\tx_data_core[1] ));
endmodule
