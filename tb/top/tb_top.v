// paths into the design under test
`define TB_FPGA   fpga
`define TB_CORE   fpga.core
`define TB_BRIDGE fpga.bridge

module tb_top (
    input  [7:0]   pll_clocks,
    input          pll_lock,

    input          osc_clk,
    input          reset_button_n,
    input          rx_clk,
    input  [11:0]  rx_data,
    output         tx_clk,
    output [11:0]  tx_data,
    output         rgmii_txc,
    output         rgmii_tx_ctl,
    output [3:0]   rgmii_txd,
    input          rgmii_rxc,
    input          rgmii_rx_ctl,
    input  [3:0]   rgmii_rxd,
    output         mdc,
    output         phy_rst_n,
    output [4:0]   led,

    input          phy_mdio_drive,
    input          phy_mdio_value,
    output         probe_mdio,
    output         probe_mdio_master_drive,

    input          hold_core_root,
    input          hold_mac_root,
    input          hold_rgmii_rx,

    output         probe_pll_reset,
    output         probe_core_root_rst_n,
    output         probe_bridge_core_rst_n,
    output         probe_mac_rst_n,
    output         probe_rgmii_rx_rst_n,

    input          host_valid,
    input          host_write,
    input  [19:0]  host_address,
    input  [31:0]  host_wdata,
    output         host_ready,
    output [31:0]  host_rdata,

    output         probe_router_build,
    output         probe_core_rst_n,
    output         probe_tx_sync,
    output         probe_tx_core_rst_n,
    output         probe_rx_valid,
    output [127:0] probe_rx_data,
    output         probe_line_down,
    output         probe_in_frame,
    output         probe_lof,
    output         probe_tx_ready,
    output         probe_tx_valid,
    output [9:0]   probe_rx_fifo_write,
    output [9:0]   probe_rx_fifo_read_next,
    output [9:0]   probe_tx_fifo_level,
    output [31:0]  probe_rx_sclk_cycles,
    output [31:0]  probe_tx_sclk_cycles,
    output [31:0]  probe_rx_gearbox_words,
    output [31:0]  probe_tx_gearbox_words,
    output [31:0]  probe_rx_dropped_words,

    output         tap_valid,
    output [127:0] tap_data,
    output [15:0]  tap_corrected,
    output [3:0]   tap_side,
    output         tap_uncorrectable,

    output         rep_valid,
    output [63:0]  rep_errors,
    output [111:0] rep_ones,
    output [111:0] rep_zeros,
    output [15:0]  rep_uncorrectable,

    output         acct_valid,
    output [7:0]   acct_index,
    output [7:0]   acct_count,

    output         bip_valid,
    output [4:0]   bip_index,
    output [7:0]   bip_mask,
    output         probe_decoder_frame_start,
    output         probe_decoder_input_valid,
    output         probe_decoder_input_frame_start,
    output         probe_core_reg_valid,
    output         probe_core_reg_write,
    output [17:0]  probe_core_reg_addr,
    output [31:0]  probe_core_reg_wdata
);

    wire mdio;

    // the pad pull-up of the pin plan, and the phy model's driver
    pullup (mdio);
    assign mdio = phy_mdio_drive ? phy_mdio_value : 1'bz;
    assign probe_mdio = mdio;

    otn_fpga_top fpga (
        .osc_25m        (osc_clk),
        .reset_button_n (reset_button_n),
        .line_rx_clk    (rx_clk),
        .line_rx_data   (rx_data),
        .line_tx_clk    (tx_clk),
        .line_tx_data   (tx_data),
        .rgmii_txc      (rgmii_txc),
        .rgmii_tx_ctl   (rgmii_tx_ctl),
        .rgmii_txd      (rgmii_txd),
        .rgmii_rxc      (rgmii_rxc),
        .rgmii_rx_ctl   (rgmii_rx_ctl),
        .rgmii_rxd      (rgmii_rxd),
        .mdc            (mdc),
        .mdio           (mdio),
        .phy_rst_n      (phy_rst_n),
        .led_in_frame   (led[0]),
        .led_los        (led[1]),
        .led_lof        (led[2]),
        .led_pll_lock   (led[3]),
        .led_heartbeat  (led[4])
    );

`ifdef TB_NETLIST
    // the flat netlist keeps its cell instances but not the core's ports, so
    // the core reset and the transmit edge-clock stop come from cell pins
    assign probe_router_build = 1'b0;
    assign host_ready = 1'b0;
    assign host_rdata = 32'd0;

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_host = &{host_valid, host_write, host_address, host_wdata, 1'b0};
    /* verilator lint_on UNUSEDSIGNAL */

    assign probe_tx_sync = `TB_FPGA.tx_eclk_sync.STOP || `TB_FPGA.\tx_divider.divider .RST;
    assign probe_tx_core_rst_n = 1'b1;
    assign probe_core_rst_n = !`TB_FPGA.core_reset_buffer.CLKO;

    assign probe_rx_valid = 1'b0;
    assign probe_rx_data = 128'd0;
    assign probe_line_down = 1'b0;
    assign probe_in_frame = 1'b0;
    assign probe_lof = 1'b0;

    assign tap_valid = 1'b0;
    assign tap_data = 128'd0;
    assign tap_corrected = 16'd0;
    assign tap_side = 4'd0;
    assign tap_uncorrectable = 1'b0;

    assign rep_valid = 1'b0;
    assign rep_errors = 64'd0;
    assign rep_ones = 112'd0;
    assign rep_zeros = 112'd0;
    assign rep_uncorrectable = 16'd0;

    // the probes of the resets, the rates, the MDIO driver and the accounting
    // port are inside units that the flat netlist no longer has
    assign probe_mdio_master_drive = 1'b0;
    assign probe_pll_reset = 1'b0;
    assign probe_core_root_rst_n = 1'b1;
    assign probe_bridge_core_rst_n = 1'b1;
    assign probe_mac_rst_n = 1'b1;
    assign probe_rgmii_rx_rst_n = 1'b1;
    assign probe_tx_ready = 1'b0;
    assign probe_tx_valid = 1'b0;
    assign probe_rx_fifo_write = 10'd0;
    assign probe_rx_fifo_read_next = 10'd0;
    assign probe_tx_fifo_level = 10'd0;
    assign probe_rx_sclk_cycles = 32'd0;
    assign probe_tx_sclk_cycles = 32'd0;
    assign probe_rx_gearbox_words = 32'd0;
    assign probe_tx_gearbox_words = 32'd0;
    assign probe_rx_dropped_words = 32'd0;
    assign acct_valid = 1'b0;
    assign acct_index = 8'd0;
    assign acct_count = 8'd0;
    assign bip_valid = 1'b0;
    assign bip_index = 5'd0;
    assign bip_mask = 8'd0;
    assign probe_decoder_frame_start = 1'b0;
    assign probe_decoder_input_valid = 1'b0;
    assign probe_decoder_input_frame_start = 1'b0;
    assign probe_core_reg_valid = 1'b0;
    assign probe_core_reg_write = 1'b0;
    assign probe_core_reg_addr = 18'd0;
    assign probe_core_reg_wdata = 32'd0;
`else
    assign probe_mdio_master_drive = `TB_BRIDGE.management.drive;

    // in the router build the harness takes the bridge's place on the router port
    // a force in an initial block is evaluated only once by this simulator,
    // so it is repeated whenever the harness changes the request
`ifdef TB_ROUTER_PORT
    assign probe_router_build = 1'b1;

    always @* begin
        force `TB_BRIDGE.reg_valid = host_valid;
        force `TB_BRIDGE.reg_write = host_write;
        force `TB_BRIDGE.reg_addr = host_address;
        force `TB_BRIDGE.reg_wdata = host_wdata;
    end
`else
    assign probe_router_build = 1'b0;

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_host = &{host_valid, host_write, host_address, host_wdata, 1'b0};
    /* verilator lint_on UNUSEDSIGNAL */
`endif

    // each domain reset alone, at the asynchronous input of its synchronizer
    always @*
        if (hold_core_root)
            force `TB_FPGA.core_root_sync.async_rst_n = 1'b0;
        else
            release `TB_FPGA.core_root_sync.async_rst_n;

    always @*
        if (hold_mac_root)
            force `TB_FPGA.mac_root_sync.async_rst_n = 1'b0;
        else
            release `TB_FPGA.mac_root_sync.async_rst_n;

    always @*
        if (hold_rgmii_rx)
            force `TB_BRIDGE.receive.rx_reset.async_rst_n = 1'b0;
        else
            release `TB_BRIDGE.receive.rx_reset.async_rst_n;

    assign probe_pll_reset = `TB_FPGA.pll_reset;
    assign probe_core_root_rst_n = `TB_FPGA.core_root_rst_n;
    assign probe_bridge_core_rst_n = `TB_BRIDGE.core_rst_n;
    assign probe_mac_rst_n = `TB_FPGA.mac_rst_n;
    assign probe_rgmii_rx_rst_n = `TB_BRIDGE.receive.rx_rst_n;

    assign host_ready = `TB_BRIDGE.reg_ready;
    assign host_rdata = `TB_BRIDGE.reg_rdata;

    assign probe_tx_sync = `TB_FPGA.tx_sync_running;
    assign probe_tx_core_rst_n = `TB_FPGA.tx_core_rst_n;

    // core ports
    assign probe_core_rst_n  = `TB_CORE.core_rst_n;
    assign probe_rx_valid    = `TB_CORE.rx_valid;
    assign probe_rx_data     = `TB_CORE.rx_data;
    assign probe_line_down   = `TB_CORE.rx_line_down;
    assign probe_in_frame    = `TB_CORE.status_in_frame;
    assign probe_lof         = `TB_CORE.status_lof;

    assign tap_valid         = `TB_CORE.tap_valid;
    assign tap_data          = `TB_CORE.tap_data;
    assign tap_corrected     = `TB_CORE.tap_corrected;
    assign tap_side          = `TB_CORE.tap_side;
    assign tap_uncorrectable = `TB_CORE.tap_uncorrectable;

    // line rates and fifo levels, counted here so that the design is unchanged
    reg [31:0] rx_sclk_cycles = 32'd0;
    reg [31:0] tx_sclk_cycles = 32'd0;
    reg [31:0] rx_gearbox_words = 32'd0;
    reg [31:0] tx_gearbox_words = 32'd0;
    reg [31:0] rx_dropped_words = 32'd0;

    always @(posedge `TB_FPGA.rx_sclk) begin
        rx_sclk_cycles <= rx_sclk_cycles + 32'd1;
        if (`TB_FPGA.receive.word_valid)
            rx_gearbox_words <= rx_gearbox_words + 32'd1;
        if (`TB_FPGA.receive.word_valid && `TB_FPGA.receive.write_ready && `TB_FPGA.receive.write_full)
            rx_dropped_words <= rx_dropped_words + 32'd1;
    end

    always @(posedge `TB_FPGA.tx_sclk) begin
        tx_sclk_cycles <= tx_sclk_cycles + 32'd1;
        if (`TB_FPGA.transmit.word_take)
            tx_gearbox_words <= tx_gearbox_words + 32'd1;
    end

    assign probe_tx_ready          = `TB_FPGA.tx_ready;
    assign probe_tx_valid          = `TB_FPGA.tx_valid;
    assign probe_rx_fifo_write     = `TB_FPGA.receive.fifo.write_binary;
    assign probe_rx_fifo_read_next = `TB_FPGA.receive.fifo.read_binary_next;
    assign probe_tx_fifo_level     = `TB_FPGA.transmit.write_level;
    assign probe_rx_sclk_cycles    = rx_sclk_cycles;
    assign probe_tx_sclk_cycles    = tx_sclk_cycles;
    assign probe_rx_gearbox_words  = rx_gearbox_words;
    assign probe_tx_gearbox_words  = tx_gearbox_words;
    assign probe_rx_dropped_words  = rx_dropped_words;

    // decoder bank reports
    assign rep_valid         = `TB_CORE.decoder.rep_valid;
    assign rep_errors        = `TB_CORE.decoder.rep_errors;
    assign rep_ones          = `TB_CORE.decoder.rep_ones;
    assign rep_zeros         = `TB_CORE.decoder.rep_zeros;
    assign rep_uncorrectable = `TB_CORE.decoder.rep_uncorrectable;

    // injector accounting reports of the transmit core
    assign acct_valid        = `TB_CORE.acct_valid;
    assign acct_index        = `TB_CORE.acct_index;
    assign acct_count        = `TB_CORE.acct_count;

    // BIP-8 reports of the transmit core, which follow a row's accounting reports
    assign bip_valid         = `TB_CORE.bip_valid;
    assign bip_index         = `TB_CORE.bip_index;
    assign bip_mask          = `TB_CORE.bip_mask;

    // word 0 of a frame leaving the decoder bank, where RX_TCM_SELECT is sampled,
    // and the requests at the core port, which place a select write
    assign probe_decoder_frame_start = `TB_CORE.decoder.out_valid && `TB_CORE.decoder.out_side[1];
    assign probe_decoder_input_valid = `TB_CORE.decoder.in_valid;
    assign probe_decoder_input_frame_start = `TB_CORE.decoder.in_valid && `TB_CORE.decoder.in_side[1];
    assign probe_core_reg_valid      = `TB_CORE.reg_valid;
    assign probe_core_reg_write      = `TB_CORE.reg_write;
    assign probe_core_reg_addr       = `TB_CORE.reg_addr;
    assign probe_core_reg_wdata      = `TB_CORE.reg_wdata;
`endif

endmodule
