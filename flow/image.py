# Layout picture of a placed DEF
import glob
import os

import pya

# def_file, image and platform come from klayout -rd
lef_dir = os.path.join(platform, "lef")  # noqa: F821
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files.append(os.path.join(lef_dir, "fakeram_256x64.lef"))

# Read the DEF with the kit's LEF views
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
print(f"image: reading {def_file}")  # noqa: F821
view = pya.LayoutView()
view.load_layout(def_file, options, True)  # noqa: F821
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.add_missing_layers()

view.max_hier()
view.zoom_fit()

# Write the picture at about 8 pixels per micron
view.save_image(image, 1200, 1540)  # noqa: F821
print(f"image: wrote {image}")  # noqa: F821
