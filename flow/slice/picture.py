# ============================================================================
# picture.py  PNG of the placed slice from its DEF
# ============================================================================
#
# klayout -zz -rd layout_def=build/slice/6_dplace.def -rd image=build/slice/6_dplace.png -r flow/slice/picture.py

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_64x28.lef",
)]

view = pya.LayoutView()
view.load_layout(layout_def, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1200, 1440)
print(f"picture: {image}")
