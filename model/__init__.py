# Shaoxing-BFT reference model
