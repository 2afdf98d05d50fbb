# Layout picture
# Run as: klayout -zz -r flow/image.py -rd layout=IN.def -rd png=OUT.png

import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"

# Read the DEF over the kit's LEFs
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [platform + "/sg13g2_tech.lef", platform + "/sg13g2_stdcell.lef"] + sorted(
    os.path.join(sram, name) for name in os.listdir(sram)
)
options.lefdef_config.macro_resolution_mode = 1
view = pya.LayoutView()
view.load_layout(layout, options, True)

# Draw cells flat and write the picture
view.max_hier()
view.zoom_fit()
view.save_image(png, 2000, 1400)
print("image: wrote " + png)
