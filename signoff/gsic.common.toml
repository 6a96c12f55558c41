# clk_cfg is clk_core divided by two at the chip top, with rising edges aligned
related_clocks = [["clk_cfg", "clk_core"]]

[[mode]]
name = "func"
sdc = ["constraints/gsic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsic_shift.sdc"]

# The layout is made with run-time copies of the SRAM LEFs that add a gate area to every input pin.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis; the RTL ties scan_out low"

# The SRAM views limit address and mask slew to 0.04 ns, which no cell of the kit drives over
# the distance to a macro pin. These pins are held to the SDC's 1.5 ns instead.
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM Liberty's 0.04 ns limit on address and mask pins is below what any sky130hd cell drives"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latch where scan chain 5 passes from the clk_cfg flops to the clk_core flops"

[[allow]]
what = "constant_output"
names = ["cfg_bresp", "cfg_rresp", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[21]", "cfg_rdata[23]",
         "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[31]"]
reason = "every access answers OKAY, and these read-data bits are 0 in every register, the ID included"

[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]", "cfg_wstrb", "cfg_wdata[4]",
         "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]",
         "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]",
         "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]",
         "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]",
         "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "registers are whole words at word addresses, written whole, and no register has a writable field in these bits"
